# Clock insertion delay of the routed top at one corner, with the partitions as their timing views

set corner $::env(CORNER)
set top ginan_prd

proc fail {message} {
  puts "clock_insertion: $message"
  exit 1
}

proc need {path} {
  if {![file isfile $path]} {
    fail "$path is missing"
  }
  return $path
}

# A read fails on an error and on any warning, such as a black box for a missing view or a SPEF net that is not
# in the netlist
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

# Kit views, the partition's timing view of this corner, the routed top and sign-off's parasitics
foreach lib $::env(LIB_FILES) {
  read_checked read_liberty [need $lib]
}
read_checked read_verilog [need $::env(TOP_NETLIST)]
read_checked link_design $top
read_checked read_spef [need $::env(SPEF)]

set partitions [get_cells -quiet u_antenna*]
if {[llength $partitions] != 4 || ![llength [get_lib_cells -quiet */ginan_antenna]]} {
  fail "the four partitions are not linked to their timing view"
}

# Clocks behind the tree. The SPEF is read again because port loads set after it are timed wrongly until then.
set ::clock_tree_built 1
read_checked read_sdc [need $::env(SDC)]
set_propagated_clock [all_clocks]
read_checked read_spef $::env(SPEF)

# Insertion delay is quoted without on-chip variation, which the chip applies on its own side
unset_timing_derate

# Every driver in a clock network must have extracted parasitics, or its wire delays would be zero
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
  fail "no parasitic annotation report"
}
foreach line [split $annotation "\n"] {
  if {![regexp {^\s+(\S+)\s*$} $line - name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$name in $clock_ports || ([llength $pin] && [get_property $pin clocks] ne "")} {
    fail "clock driver $name has no parasitics in $::env(SPEF)"
  }
}

puts "[sta::version] on $top, corner $corner, constraints $::env(SDC)"
puts "parasitics $::env(SPEF)"
puts "rising edge at the clock pins, from the clock port, without OCV derating (ns)"
puts [format "%-9s %-16s %6s %8s %8s %8s  %s" clock sinks count min max mean "earliest and latest pin"]

proc sink_kind {pin} {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq "ginan_antenna"} {
    return partition_pins
  }
  if {[get_property [get_property $cell liberty_cell] is_memory]} {
    return memories
  }
  return registers
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    dict lappend sinks [sink_kind $pin] $pin
  }
  if {![dict exists $sinks registers]} {
    fail "clock $name reaches no register"
  }

  foreach kind {registers memories partition_pins} {
    if {![dict exists $sinks $kind]} {
      continue
    }
    set arrivals {}
    foreach pin [dict get $sinks $kind] {
      lappend arrivals [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
    set arrivals [lsort -real -index 0 $arrivals]
    set total 0.0
    foreach item $arrivals {
      set total [expr {$total + [lindex $item 0]}]
    }
    lassign [lindex $arrivals 0] earliest earliest_pin
    lassign [lindex $arrivals end] latest latest_pin
    puts [format "%-9s %-16s %6d %8.3f %8.3f %8.3f  %s, %s" $name $kind [llength $arrivals] $earliest $latest \
            [expr {$total / [llength $arrivals]}] $earliest_pin $latest_pin]
  }

  # Every sink, the registers inside the partitions through the clock tree delays of their timing views. The
  # report runs in a scope of its own, so the clock goes in by name.
  with_output_to_variable latency [list report_clock_latency -clocks $name -include_internal_latency -digits 3]
  if {![regexp {rise -> rise.*?\n-+\n\s*([-0-9.]+)\s+([-0-9.]+) latency} $latency - shortest longest]} {
    fail "no latency report for clock $name"
  }
  puts [format "%-9s %-16s %6s %8.3f %8.3f" $name whole_block "" $shortest $longest]
}
