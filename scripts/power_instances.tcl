# Power of every instance of one routed level, in the idle check's own session (OpenROAD)

source [file join [file dirname [info script]] idle_power.tcl]

# One line an instance, tab-separated, in watts
set scene [sta::cmd_scene]
set stream [open $::env(POWER_OUT).instances.tsv w]
puts $stream [join {instance cell internal_w switching_w leakage_w total_w} "\t"]
foreach instance [get_cells *] {
  lassign [sta::instance_power $instance $scene] internal switching leakage total
  puts $stream [join [list [get_full_name $instance] [get_property $instance ref_name] \
    $internal $switching $leakage $total] "\t"]
}
close $stream
