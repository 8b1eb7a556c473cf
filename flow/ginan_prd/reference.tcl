# The flat timing check's reference for the top's input budgets

# Arrival of the rising clock edge at a pin at one corner, midway between early and late; empty where none arrives
proc middle_arrival {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Clock pins of a clock's registers with their arrival at each corner. Macros, clock gates and unclocked spare flops
# are left out, as the port budgets' own reference leaves them out.
proc register_arrivals {clock corners} {
  set block [ord::get_db_block]
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match *lgcp* [$master getName]]} {
      continue
    }
    set times {}
    foreach corner $corners {
      set arrival [middle_arrival $pin $corner]
      if {$arrival ne ""} {
        dict set times $corner $arrival
      }
    }
    if {[dict size $times] == [llength $corners]} {
      lappend arrivals $pin $times
    }
  }
  if {$arrivals eq ""} {
    utl::error FLW 97 "No register of $clock has a clock arrival."
  }
  return $arrivals
}

# Count and mean arrival at each corner
proc mean_arrivals {arrivals corners} {
  set figures {}
  foreach corner $corners {
    set sum 0.0
    foreach {pin times} $arrivals {
      set sum [expr {$sum + [dict get $times $corner]}]
    }
    set count [expr {[llength $arrivals] / 2}]
    dict set figures $corner [list $count [expr {$sum / $count}]]
  }
  return $figures
}

# The flat timing check counts the input budgets from the register nearest the mean arrival over every register, the
# partitions' included, whose own trees start at their clock pins. That mean lies ahead of the top's own, by 0.37 ns
# at the slow corner in release 1.4, so hold repair on the top's budgets alone left the check short on the fastest
# input paths. This finds the flat mean at each corner from each partition's register count and mean arrival behind
# its clock pin, which the file gives. Returns a register of the top and the input delay from it that lies at or
# ahead of the flat mean at both corners.
proc flat_reference {clock block_master block_registers} {
  set file [open $block_registers]
  set inside {}
  foreach line [split [string trim [read $file]] \n] {
    lassign $line corner count mean
    dict set inside $corner [list $count $mean]
  }
  close $file
  set corners [dict keys $inside]

  set arrivals [register_arrivals $clock $corners]
  set blocks [get_cells -filter "ref_name == $block_master" *]
  set flat {}
  dict for {corner figures} [mean_arrivals $arrivals $corners] {
    lassign $figures count mean
    lassign [dict get $inside $corner] block_count block_mean
    set sum [expr {$count * $mean}]
    set total $count
    foreach block $blocks {
      set pin_arrival [middle_arrival [get_pins [get_full_name $block]/$clock] $corner]
      set sum [expr {$sum + $block_count * ($pin_arrival + $block_mean)}]
      incr total $block_count
    }
    dict set flat $corner [expr {$sum / $total}]
    utl::info FLW 98 [format "%s corner: the top's %d registers of %s arrive at %.3f ns on average, all %d at %.3f ns." \
                        $corner $count $clock $mean $total [dict get $flat $corner]]
  }

  # The input delay is one figure for both corners, so the pin whose gaps to the flat mean differ least serves
  set best ""
  foreach {pin times} $arrivals {
    set gaps [lmap corner $corners {expr {[dict get $flat $corner] - [dict get $times $corner]}}]
    set spread [expr {[tcl::mathfunc::max {*}$gaps] - [tcl::mathfunc::min {*}$gaps]}]
    if {$best eq "" || $spread < $best_spread} {
      set best $pin
      set best_spread $spread
      set best_delay [tcl::mathfunc::min {*}$gaps]
    }
  }
  utl::info FLW 99 [format "Inputs count from %s at %.3f ns for hold, up to %.3f ns ahead of the flat mean." \
                      [get_full_name $best] $best_delay $best_spread]
  return [list $best $best_delay]
}

# Inputs timed against the core clock: the antenna streams, the report queue's ready and the core scan chains
proc core_inputs {} {
  set names {ant* rpt_ready}
  for {set bit 0} {$bit < 19} {incr bit} {
    lappend names "scan_in\[$bit\]"
  }
  return [get_ports $names]
}

# Hold repair counts the core inputs from the flat timing check's reference too, beside the constraints' own. A
# delay with a reference pin can't be removed again safely, so it stays for the rest of the stage.
proc add_flat_reference {block_registers} {
  lassign [flat_reference clk ginan_antenna $block_registers] pin delay
  set_input_delay -clock clk -reference_pin $pin -min $delay -add_delay [core_inputs]
}
