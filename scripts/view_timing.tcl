# Port arcs of the routed top measured in sta as write_timing_model defines them, one corner a session

set corner $::env(CORNER)
set top ginan_prd
set slews $::env(PORT_SLEWS)

proc fail {message} {
  puts "view_timing: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

# A read fails on an error and on any warning, such as a black box or a SPEF net that is not in the netlist
proc read_checked {args} {
  sta::redirect_string_begin
  set failed [catch {{*}$args} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    fail $message
  }
  if {[regexp -line {^Warning.*$} $text warning]} {
    fail $warning
  }
}

# Kit views, the partition's view of this corner, the handed netlist and parasitics
foreach lib $::env(LIB_FILES) {
  read_checked read_liberty [need $lib]
}
read_checked read_verilog [need $::env(TOP_NETLIST)]
read_checked link_design $top
read_checked read_spef [need $::env(SPEF)]
if {[llength [get_cells -quiet u_antenna*]] != 4 || ![llength [get_lib_cells -quiet */ginan_antenna]]} {
  fail "the four partitions are not linked to their timing view"
}

# Constraints as the model's session reads them, behind the tree and without set_driving_cell. The port delays
# are left out here, because write_timing_model sets them aside and sta can't unset one with a reference pin.
set channel [open [need $::env(SDC)]]
set lines [split [read $channel] "\n"]
close $channel
set model_sdc [file rootname $::env(REPORT)].sdc
set kept [open $model_sdc w]
foreach line $lines {
  if {![regexp {set_driving_cell|set_input_delay|set_output_delay} $line]} {
    puts $kept $line
  }
}
close $kept
set ::clock_tree_built 1
read_checked read_sdc $model_sdc
set_propagated_clock [all_clocks]
read_checked read_spef $::env(SPEF)

# The model has no port loads and no source latency
set_load 0 [all_outputs]
set_clock_latency -source 0 [all_clocks]
suppress_msg 1010

set out [open $::env(REPORT) w]
puts $out "# [sta::version] on $top, corner $corner"
puts $out "# netlist $::env(TOP_NETLIST)"
puts $out "# parasitics $::env(SPEF)"
puts $out "# no load outside the block, no source latency, only setup and hold derated"

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  puts $out "port [get_full_name $port] [get_property $port direction]"
}

# Input setup and hold against each clock: data arrival less clock insertion, plus the register's check, at the
# worst register. The model keeps the constraints' derating in these arcs. Ends with no clock, such as a maximum
# delay to a gate's input, give no arc.
foreach slew $slews {
  set_input_transition $slew [all_inputs]
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach clock [all_clocks] {
      set clock_name [get_name $clock]
      set_input_delay 0 -clock $clock $port
      foreach rf {rise fall} {
        foreach {min_max kind} {max setup min hold} {
          set worst ""
          foreach end [find_timing_paths -${rf}_from $port -path_delay $min_max -group_path_count 100000 \
                         -endpoint_path_count 1] {
            set target [$end target_clk]
            if {[$end is_unconstrained] || $target eq "NULL" || [get_name $target] ne $clock_name} {
              continue
            }
            set arrival [$end data_arrival_time]
            set insertion [$end target_clk_delay]
            set check [$end margin]
            if {$kind eq "setup"} {
              set value [expr {($arrival - $insertion + $check) * 1e9}]
            } else {
              set value [expr {($insertion - $arrival + $check) * 1e9}]
            }
            if {$worst eq "" || $value > $worst} {
              set worst $value
            }
          }
          if {$worst ne ""} {
            puts $out [format "%s %s %s %s %s %.5f" $kind $name $clock_name $rf $slew $worst]
          }
        }
      }
      unset_input_delay -clock $clock $port
    }
  }
}

# Clock insertion and clock to output are modelled without derating
unset_timing_derate

proc edge_time {clock} {
  return [sta::time_sta_ui [lindex [$clock waveform] 0]]
}

foreach slew $slews {
  set_input_transition $slew [all_inputs]

  # Clock insertion: earliest and latest clock pin, the partitions' registers through their own tree delays
  foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable latency [list report_clock_latency -clocks $name -include_internal_latency -digits 5]
    foreach rf {rise fall} {
      if {![regexp "$rf -> $rf.*?\\n-+\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $latency - shortest longest]} {
        fail "no $rf latency report for clock $name"
      }
      puts $out "clock_tree_min $name $name $rf $slew $shortest"
      puts $out "clock_tree_max $name $name $rf $slew $longest"
    }
  }

  # Clock to output: earliest and latest arrival at the port from each clock's rising edge
  foreach port [get_ports -filter "direction == output" *] {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach min_max {max min} {
        set found [dict create]
        foreach end [find_timing_paths -${rf}_to $port -path_delay $min_max -unconstrained -group_path_count 100 \
                       -endpoint_path_count 100] {
          set clock [get_property $end startpoint_clock]
          if {$clock eq ""} {
            fail "$name is reached from no clock"
          }
          set value [expr {[$end data_arrival_time] * 1e9 - [edge_time $clock]}]
          set clock_name [get_name $clock]
          if {![dict exists $found $clock_name] || ($min_max eq "max") == ($value > [dict get $found $clock_name])} {
            dict set found $clock_name $value
          }
        }
        dict for {clock_name value} $found {
          puts $out [format "output_%s %s %s %s %s %.5f" $min_max $name $clock_name $rf $slew $value]
        }
      }
    }
  }
}

puts $out "# end"
close $out
