# Placement checks and reports shared by both levels

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops
  set findings [utl::redirectStringEnd]
  puts $findings
  if {[regexp -line {^Warning: There (is|are) } $findings]} {
    utl::error FLW 30 "The constraints leave endpoints, registers or loops untimed."
  }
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
