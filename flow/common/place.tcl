# Placement checks and reports shared by both levels

# Every endpoint, register and loop timed. Only a spare flop may be unclocked, with its clock on its own group's
# low tie, since a spare is no clock sink until an ECO uses it.
proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set findings [utl::redirectStringEnd]
  set spare_flops 0
  set untimed {}
  set heading ""
  set unlisted 0
  foreach line [concat [split $findings \n] [list "Warning: There are 0 ends."]] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (is|are) (\d+) (.*)\.$} $line -> verb count next_heading]} {
      if {$unlisted != 0} {
        lappend untimed "$heading: $unlisted not listed"
      }
      set heading $next_heading
      set unlisted $count
      continue
    }
    incr unlisted -1
    if {$heading eq "unclocked register/latch pins" && [regexp {^\s+(\S+)$} $line -> pin] && [spare_clock_tied $pin]} {
      incr spare_flops
      continue
    }
    lappend untimed [string trim "$heading: $line"]
  }
  utl::info FLW 31 "Set apart $spare_flops unclocked spare flops, each with its clock and inputs on its group's low tie."
  if {$untimed ne ""} {
    puts [join [lrange $untimed 0 19] \n]
    utl::error FLW 30 "The constraints leave endpoints, registers or loops untimed ([llength $untimed] lines)."
  }
}

# A spare flop's clock pin whose flop has every input on its group's low tie
proc spare_clock_tied {pin} {
  if {![regexp {^(spare_g\d+)_flop\d+/CLK$} $pin -> prefix]} {
    return 0
  }
  set inst [[ord::get_db_block] findInst [lindex [split $pin /] 0]]
  set tie [[ord::get_db_block] findInst ${prefix}_tielo0]
  if {$inst eq "NULL" || $tie eq "NULL"} {
    return 0
  }
  set low [[$tie findITerm L_LO] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $low} {
      return 0
    }
  }
  return [expr {$low ne "NULL" && [$low getName] eq "${prefix}_low"}]
}

# Worst endpoints with their start and the number of cells between, buffers included
proc report_worst_paths {count} {
  puts "slack (ns)  cells  startpoint -> endpoint"
  foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      lappend cells [get_full_name [$pin instance]]
    }
    puts [format "%10.3f  %5d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [expr {[llength [lsort -unique $cells]] - 2}] \
            [get_full_name [$path_end startpoint]] [get_full_name [$path_end pin]]]
  }
}

proc report_placement {} {
  estimate_parasitics -placement
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
  report_worst_paths 20
  report_tns
  report_wns
  report_design_area
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
