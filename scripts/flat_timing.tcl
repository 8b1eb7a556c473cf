# Flat timing of a level with its hardened blocks in sta, one mode and one corner a session

set mode $::env(MODE)
set corner $::env(CORNER)
set top $::env(TOP)
set block_instances [expr {[info exists ::env(BLOCK_INSTANCES)] ? $::env(BLOCK_INSTANCES) : {}}]
set report_dir $::env(REPORT_DIR)
set label ${mode}_${corner}
file mkdir $report_dir
set failures {}

proc need {path} {
  if {![file isfile $path]} {
    puts "flat_timing: $path is missing"
    exit 1
  }
  return $path
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Sign-off's parasitics of the corner where a run left them, else the flow's own extraction
proc pick_spef {signoff_dir flow_spef corner} {
  set found [lsort [glob -nocomplain $signoff_dir/parasitics/${corner}_*.spef]]
  if {[llength $found] == 1} {
    return [list [lindex $found 0] "sign-off, $corner"]
  }
  return [list [need $flow_spef] "flow extraction"]
}

# Kit views and netlists
foreach lib $::env(LIB_FILES) {
  read_liberty [need $lib]
}
read_verilog [need $::env(TOP_NETLIST)]
if {[llength $block_instances]} {
  read_verilog [need $::env(BLOCK_NETLIST)]
}
link_design $top

# Parasitics of every level
lassign [pick_spef $::env(TOP_SIGNOFF) $::env(TOP_SPEF) $corner] top_spef top_source
set spefs [list [list {} $top_spef $top_source]]
if {[llength $block_instances]} {
  lassign [pick_spef $::env(BLOCK_SIGNOFF) $::env(BLOCK_SPEF) $corner] block_spef block_source
  foreach instance $block_instances {
    lappend spefs [list $instance $block_spef $block_source]
  }
}
proc read_parasitics {spefs} {
  foreach entry $spefs {
    lassign $entry instance spef
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
  }
}
read_parasitics $spefs

# Constraints behind the clock tree, with port budgets from the tree's mean arrival. The SPEF is read again
# afterwards, because a port load set after it is timed wrongly until then.
set ::clock_tree_built 1
read_sdc [need $::env(SDC)]
set_propagated_clock [all_clocks]
read_parasitics $spefs

set out [open $report_dir/$label.rpt w]
puts $out "[sta::version] on $top, mode $mode, corner $corner, constraints $::env(SDC)"
foreach entry $spefs {
  lassign $entry instance spef source
  puts $out "parasitics [expr {$instance eq {} ? $top : $instance}]: $spef ($source)"
}

# Annotation. A driver whose net has no load, such as an unused SRAM output, has no parasitics and needs none.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    return -1
  }
  # A pin without a net, such as a spare cell's output, comes back as NULL
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net] || $net eq "NULL"} {
    return 0
  }
  set loads 0
  set pins [[lindex $net 0] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_hierarchical] && [$other is_load]} {
      incr loads
    }
  }
  $pins finish
  return [expr {$loads > 0}]
}
report_parasitic_annotation -report_unannotated > $report_dir/$label.annotation
set annotation [read_file $report_dir/$label.annotation]
if {![regexp {Found (\d+) unannotated drivers.*Found (\d+) partially unannotated drivers} $annotation - bare partial]} {
  lappend failures "the annotation report could not be read"
  set bare 0
  set partial 0
}
set unannotated 0
set unloaded 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)\s*$} $line - name]} {
    set state [loaded $name]
    if {$state < 0} {
      lappend failures "unannotated driver $name is not found again"
    } elseif {$state} {
      incr unannotated
      puts $out "unannotated driver with loads: $name"
    } else {
      incr unloaded
    }
  }
}
if {$bare + $partial != $unannotated + $unloaded} {
  lappend failures "the annotation report lists [expr {$unannotated + $unloaded}] of [expr {$bare + $partial}] drivers"
}
puts $out "annotation: $bare unannotated and $partial partially annotated drivers, $unloaded of them without loads"
if {$unannotated > 0} {
  lappend failures "$unannotated loaded drivers without full parasitics"
}

# Why a flop named as a spare is not set apart, or nothing when its every input is on its own group's low tie
proc untied_spare {cell} {
  if {![regexp {^spare_(g\d+)_flop\d+$} [get_name $cell] - group]} {
    return "not named spare_<group>_flop<n>"
  }
  set path [get_full_name $cell]
  set prefix [string range $path 0 [expr {[string length $path] - [string length [get_name $cell]] - 1}]]
  set tie ${prefix}spare_${group}_low
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net] || $net eq "NULL"} {
      return "[get_name $pin] on no net, not $tie"
    }
    if {[get_full_name $net] ne $tie} {
      return "[get_name $pin] on [get_full_name $net], not $tie"
    }
  }
  set drivers {}
  set pins [[get_nets $tie] connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_hierarchical] && [$other is_driver]} {
      lappend drivers [get_full_name $other]
    }
  }
  $pins finish
  if {$drivers ne [list ${prefix}spare_${group}_tielo0/L_LO]} {
    return "$tie is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}]"
  }
  return ""
}

# Constraint coverage. A port held by case analysis needs no delay. A spare flop gets no clock until an ECO uses
# it, so its pins may stand among the unclocked register pins and unconstrained endpoints, and no other pin may.
check_setup -verbose > $report_dir/$label.check_setup
set setup_check [read_file $report_dir/$label.check_setup]
puts $out "check_setup:\n$setup_check"
set static_ports [expr {[info exists ::env(STATIC_PORTS)] ? $::env(STATIC_PORTS) : {}}]
set spare_kinds {{unclocked register/latch pin} {unconstrained endpoint}}
set heading ""
set kind ""
set announced {}
set listed {}
set spare_pins [dict create {unclocked register/latch pin} 0 {unconstrained endpoint} 0]
set spare_flops {}
foreach line [split $setup_check "\n"] {
  if {[regexp {^Warning: (.*)$} $line - heading]} {
    set kind ""
    foreach spare_kind $spare_kinds {
      if {[string first $spare_kind $heading] >= 0} {
        set kind $spare_kind
      }
    }
    if {$kind ne ""} {
      if {[regexp {There (?:are|is) (\d+) } $heading - count]} {
        dict set announced $kind $count
      } else {
        lappend failures "check_setup: no count in '$heading'"
      }
      dict set listed $kind 0
    } elseif {![regexp {input ports missing set_input_delay} $heading]} {
      lappend failures "check_setup: $heading"
    }
  } elseif {[regexp {^\s+(\S+)\s*$} $line - name] && $kind ne ""} {
    dict incr listed $kind
    set pin [get_pins -quiet $name]
    set reason "not found again"
    if {[llength $pin]} {
      set cell [get_cells -of_objects $pin]
      set reason [untied_spare $cell]
    }
    if {$reason ne ""} {
      lappend failures "check_setup: $kind $name, not a spare flop on its group's ties ($reason)"
      continue
    }
    dict incr spare_pins $kind
    dict set spare_flops [get_full_name $cell] 1
  } elseif {[regexp {^\s+(\S+)\s*$} $line - name] && [regexp {input ports missing set_input_delay} $heading]} {
    if {$name in $static_ports} {
      continue
    }
    # An asynchronous input may go without an input delay where a path delay bounds it
    if {[llength [find_timing_paths -from [get_ports $name] -path_delay max]]} {
      puts $out "input $name has no input delay and is timed by a path delay"
    } else {
      lappend failures "input $name has no input delay and no timed path"
    }
  } elseif {[string trim $line] ne ""} {
    lappend failures "check_setup: $line"
  }
}
dict for {kind count} $announced {
  if {[dict get $listed $kind] != $count} {
    lappend failures "check_setup announced $count of the ${kind}s and listed [dict get $listed $kind]"
  }
}
set spare_line [format "%s %s %s: set apart %d spare flops (spare_*, on their group's ties), %s" $top $mode $corner \
                  [dict size $spare_flops] [join [lmap {kind count} $spare_pins { string cat "$count ${kind}s" }] " and "]]
puts $out $spare_line

# Slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
if {$setup_wns < 0} {
  lappend failures "setup slack $setup_wns"
}
if {$hold_wns < 0} {
  lappend failures "hold slack $hold_wns"
}

set paths $report_dir/$label.paths
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $paths
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $paths

# Paths across the boundary of each block, into it and out of it, through its pins other than the clock
set crossing {}
if {[llength $block_instances]} {
  set crossings $report_dir/$label.crossing
  file delete $crossings
  foreach direction {input output} {
    set boundary {}
    foreach instance $block_instances {
      foreach pin [get_pins -quiet $instance/* -filter "direction == $direction"] {
        if {![sta::is_clock $pin]} {
          lappend boundary $pin
        }
      }
    }
    if {![llength $boundary]} {
      lappend failures "no $direction pins found on [join $block_instances {, }]"
      continue
    }
    foreach side {max min} {
      # One path comes back for each path group, so the worst is taken over the groups
      set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        set worst [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
        dict set crossing $direction $side [format %.3f $worst]
      } else {
        dict set crossing $direction $side none
        lappend failures "no timed $side path goes through the block ${direction}s"
      }
      report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 -format end \
        -digits 3 >> $crossings
      report_checks -path_delay $side -through $boundary -group_path_count 1 -format full_clock_expanded -digits 3 \
        >> $crossings
    }
  }
}

set summary [format "%s %s %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f (ns), unannotated drivers %d" \
               $top $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $unannotated]
dict for {direction slacks} $crossing {
  append summary [format ", block ${direction}s setup %s hold %s" [dict get $slacks max] [dict get $slacks min]]
}
puts $out "\n$summary"
foreach failure $failures {
  puts $out "FAIL: $failure"
}
close $out

puts $spare_line
puts $summary
foreach failure $failures {
  puts "FAIL: $failure"
}
exit [expr {[llength $failures] > 0}]
