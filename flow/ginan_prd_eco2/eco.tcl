# Release 1.3.1 only: this stage runs at commit 96ea460 and is outside the build
# Metal-only ECO of release 1.3.1 on release 1.3's routed top: end report bit 38 becomes the refused-arm flag
#
# The patched scheduler has one register more, arm_refused_seen, and the report queue's push word takes
#   bit 38 = end_push ? (arm_refused_seen | arm_pending & running) : detection_word[38].
# Synthesis built release 1.3's bit 38 as an a22oi that selects between end_word[38], a constant register, and
# detection bit 38, so only the constant's input changes. On spare cells of one group:
#   flop  arm_refused_seen, next state from the nor2, clocked from a leaf of the scheduler's counter clock;
#   aoi   NOT arm_refused = NOT (arm_pending & running | arm_refused_seen);
#   inv   arm_refused;
#   buf   arm_refused for the long wire to the report queue's select, in place of end_word[38];
#   nor   next state = NOT (arm_accept | NOT arm_refused), which clears the flag on an accepted arm.
# Cells, places, fill, ports and the top two metals stay as they are. Every object is found by query and checked
# for its function, so a netlist that differs stops here.

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/common/finish.tcl
source $::env(FLOW_DIR)/ginan_prd/setup.tcl

read_db $::env(ECO_START).odb
set block [ord::get_db_block]
load_tree_constraints
read_corner_parasitics $::env(ECO_START)
report_corners "Release 1.3"

# Netlist queries
# The database keeps the netlist's escaped brackets in instance names
# Synthesis clones a register under its name with a suffix, so find_registers gives every copy
proc find_registers {name} {
  set name [string map {\[ \\[ \] \\]} $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  return $found
}

proc find_register {name} {
  set found [find_registers $name]
  if {[llength $found] != 1} {
    utl::error FLW 80 "Expected one register $name, found [llength $found]."
  }
  return [lindex $found 0]
}

proc find_cell {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 81 "No cell $name."
  }
  return $inst
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    utl::error FLW 82 "Expected $what to be a $pattern, found [$inst getName] ([master_of $inst])."
  }
}

proc pin_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    utl::error FLW 83 "Net [$net getName] has no driving cell."
  }
  return [$iterm getInst]
}

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return [expr {$count + [llength [$net getBTerms]]}]
}

# The source of a net behind buffers and inverters, and the inversions between
proc net_source {net} {
  set inverted 0
  while {1} {
    if {[$net getFirstOutput] eq "NULL"} {
      return [list $net $inverted]
    }
    set inst [driver_of $net]
    switch -glob [master_of $inst] {
      sg13g2_buf_* { set net [pin_net $inst A] }
      sg13g2_inv_* { set net [pin_net $inst A]; set inverted [expr {!$inverted}] }
      default { return [list $net $inverted] }
    }
  }
}

proc expect_source {net source inverted what} {
  if {[net_source $net] ne [list $source $inverted]} {
    utl::error FLW 84 "Expected $what on [$net getName] to repeat [$source getName] (inverted $inverted)."
  }
}

# Every net that repeats a net through buffers and inverters, with the inversions from it
proc repeated_nets {net {inverted 0}} {
  set nets [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch -glob [master_of $inst] {
      sg13g2_buf_* { lappend nets {*}[repeated_nets [pin_net $inst X] $inverted] }
      sg13g2_inv_* { lappend nets {*}[repeated_nets [pin_net $inst Y] [expr {!$inverted}]] }
    }
  }
  return $nets
}

proc nets_of_polarity {repeats inverted} {
  set nets {}
  foreach entry $repeats {
    if {[lindex $entry 1] == $inverted} {
      lappend nets [lindex $entry 0]
    }
  }
  return $nets
}

# Geometry, in microns
proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_distance {net point} {
  set nearest 1e9
  foreach iterm [$net getITerms] {
    set nearest [expr {min($nearest, [manhattan [inst_center [$iterm getInst]] $point])}]
  }
  return $nearest
}

# The tap for one load: the nearest of the nets that carry the signal, unless it has no load free and a net with
# one to spare lies within tap_reach of it. A tap that brings a net to 8 loads is listed with its reason.
set tap_reach 100.0
set nets_at_limit {}

proc choose_tap {nets point what} {
  set ranked {}
  foreach net $nets {
    lappend ranked [list [net_distance $net $point] $net]
  }
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked 0] nearest_distance tap
  foreach entry $ranked {
    lassign $entry distance net
    if {$distance > $nearest_distance + $::tap_reach} {
      break
    }
    if {[sink_count $net] <= 6} {
      set tap $net
      break
    }
  }
  set loads [expr {[sink_count $tap] + 1}]
  if {$loads > 7} {
    lappend ::nets_at_limit [list [$tap getName] "$what: the nearest net that carries it, with no net of a free load within $::tap_reach um"]
  }
  utl::info FLW 90 [format "%s: %s, %d loads after the tap, %.1f um away." $what [$tap getName] $loads \
                      [net_distance $tap $point]]
  return $tap
}

# The scheduler's registers that the flag reads
set arm_pending [pin_net [find_register u_scheduler.arm_pending] Q]
set running [pin_net [find_register u_scheduler.running] Q]
set valid [pin_net [find_register u_scheduler.configuration_valid] Q]
set arm_point [inst_center [find_register u_scheduler.arm_pending]]

# The accepted arm, arm_pending & ~running & configuration_valid, is the copy gate's enable
set copy_gate [find_cell u_scheduler.u_copy_gate.u_cell]
lassign [net_source [pin_net $copy_gate GATE]] accept_source accept_inverted
set accept_gate [driver_of $accept_source]
expect_master $accept_gate sg13g2_nand3_* "the accepted arm's gate"
if {!$accept_inverted} {
  utl::error FLW 85 "The copy gate's enable does not invert [$accept_gate getName]."
}
expect_source [pin_net $accept_gate A] $valid 0 "the accepted arm's configuration input"
expect_source [pin_net $accept_gate B] $arm_pending 0 "the accepted arm's arm input"
expect_source [pin_net $accept_gate C] $running 1 "the accepted arm's running input"

# Bit 38 of the push word: every gate that reads end_word[38] but the scan chain and the register's own hold
set end_bit [find_register {u_scheduler.end_word[38]}]
set end_hold [driver_of [pin_net $end_bit D]]
set end_push [pin_net [find_register u_scheduler.end_push] Q]
set detection_bits {}
foreach inst [find_registers {u_sequential_test.decision_slot[0]}] {
  if {[$inst findITerm Q] ne "NULL"} {
    lappend detection_bits [pin_net $inst Q]
  }
}
set selects {}
foreach entry [repeated_nets [pin_net $end_bit Q]] {
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [string match sg13g2_buf_* [master_of $inst]] ||
        [string match sg13g2_inv_* [master_of $inst]] || [[$iterm getMTerm] getName] eq "SCD" || $inst eq $end_hold} {
      continue
    }
    if {$inverted} {
      utl::error FLW 86 "[$inst getName] reads end_word\[38\] inverted."
    }
    lappend selects [list $inst [[$iterm getMTerm] getName]]
  }
}
if {$selects eq ""} {
  utl::error FLW 87 "No gate reads end_word\[38\]."
}
foreach entry $selects {
  lassign $entry select pin
  expect_master $select sg13g2_a22oi_* "the push word's bit 38 select"
  set pair [dict get {A1 A2 A2 A1 B1 B2 B2 B1} $pin]
  expect_source [pin_net $select $pair] $end_push 0 "the end report's side of [$select getName]"
  set detection_pins 0
  foreach candidate [expr {[string index $pin 0] eq "A" ? {B1 B2} : {A1 A2}}] {
    lassign [net_source [pin_net $select $candidate]] source inverted
    if {$source in $detection_bits && !$inverted} {
      incr detection_pins
    }
  }
  if {$detection_pins != 1} {
    utl::error FLW 88 "[$select getName] does not select detection bit 38 on its other side."
  }
  utl::info FLW 89 "Push word bit 38: [$select getName]/$pin takes end_word\[38\] beside end_push."
}
set select_point [inst_center [lindex $selects 0 0]]

# Spare group nearest the arm register with a free flop, a21oi, inverter, buffer and nor2
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_g*_low [[$iterm getNet] getName]] &&
                                   ![string match spare_g*_high [[$iterm getNet] getName]])} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [sink_count [$iterm getNet]] > 0} {
      return 0
    }
  }
  return 1
}

set spare_kinds {flop aoi inv buf nor}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_g\d+)_([a-z]+)\d+$} [$inst getName] -> group kind] && $kind in $spare_kinds && [spare_free $inst]} {
    dict lappend groups $group $inst
  }
}
set ranked {}
dict for {group cells} $groups {
  set kinds [lsort -unique [lmap inst $cells {regsub {^spare_g\d+_([a-z]+)\d+$} [$inst getName] {\1}}]]
  if {[llength $kinds] == [llength $spare_kinds]} {
    lappend ranked [list [manhattan [inst_center [lindex $cells 0]] $arm_point] $group]
  }
}
lassign [lindex [lsort -real -index 0 $ranked] 0] group_distance group
proc group_cell {group kind} {
  foreach inst [dict get $::groups $group] {
    if {[string match ${group}_${kind}* [$inst getName]]} {
      return $inst
    }
  }
}
foreach kind $spare_kinds {
  set spare($kind) [group_cell $group $kind]
}
utl::info FLW 91 [format "Spare group %s, %.1f um from the arm register." $group $group_distance]

# Taps
set flop_point [inst_center $spare(flop)]
set aoi_point [inst_center $spare(aoi)]
set nor_point [inst_center $spare(nor)]
set arm_pending_tap [choose_tap [nets_of_polarity [repeated_nets $arm_pending] 0] $aoi_point "arm_pending"]
set running_tap [choose_tap [nets_of_polarity [repeated_nets $running] 0] $aoi_point "running"]
set accept_tap [choose_tap [nets_of_polarity [repeated_nets $accept_source 1] 0] $nor_point "accepted arm"]

# The counter clock's leaves are the nets of its tree that reach flops
set leaves {}
foreach entry [repeated_nets [pin_net [find_cell u_scheduler.u_counter_gate.u_cell] GCLK]] {
  lassign $entry net inverted
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL" && !$inverted} {
      lappend leaves $net
      break
    }
  }
}
set clock_tap [choose_tap $leaves $flop_point "counter clock leaf"]

# Reset and scan enable from the scheduler's own registers
set resets {}
set scan_enables {}
foreach inst [$block getInsts] {
  if {[string match u_scheduler.* [$inst getName]] && [$inst findITerm RESET_B] ne "NULL"} {
    lappend resets [pin_net $inst RESET_B]
    lappend scan_enables [pin_net $inst SCE]
  }
}
set core_reset [lindex [net_source [lindex $resets 0]] 0]
foreach net $resets {
  expect_source $net $core_reset 0 "the scheduler's reset"
}
set scan_enable_port [[$block findBTerm $scan_enable] getNet]
foreach net $scan_enables {
  expect_source $net $scan_enable_port 0 "the scheduler's scan enable"
}
set reset_tap [choose_tap [lsort -unique $resets] $flop_point "core reset"]
set scan_enable_tap [choose_tap [lsort -unique $scan_enables] $flop_point "scan enable"]

# The chain that passes nearest: the scheduler flop nearest the spare whose scan input comes from another flop
set links {}
foreach inst [$block getInsts] {
  if {![string match u_scheduler.* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set link [pin_net $inst SCD]
  if {[[driver_of $link] findITerm Q] ne "NULL"} {
    lappend links [list [manhattan [inst_center $inst] $flop_point] $inst $link]
  }
}
lassign [lindex [lsort -real -index 0 $links] 0] link_distance scan_next scan_link
utl::info FLW 92 [format "Scan chain: %s follows %s, %.1f um away." [$scan_next getName] \
                    [[driver_of $scan_link] getName] $link_distance]

# Netlist change
set connections [net_connections]
set start_cells [cell_masters]
# New wires stay below TopMetal1, which carries the grid with TopMetal2. The layers stay those of the first route,
# since the detailed router takes every wire above its top layer for a fault and reroutes it, and the global
# router gets no capacity on TopMetal1 instead.
set eco_adjustments [dict replace $layer_adjustments TopMetal1 1.0]
set_routing_capacity $min_routing_layer $max_routing_layer $eco_adjustments
global_route -start_incremental

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    utl::error FLW 93 "Net $name exists already."
  }
  return $net
}

# Spares and their ties are dont_touch, which holds them against the repairs; a used spare keeps it
proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach touched [list [$iterm getNet] $net] {
    if {$touched ne "NULL" && [$touched isDoNotTouch]} {
      $touched setDoNotTouch 0
      lappend ::held_nets $touched
    }
  }
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch $held
}
set held_nets {}

set seen [new_net u_scheduler.arm_refused_seen]
set refused_low [new_net eco2_arm_refused_n]
set refused [new_net eco2_arm_refused]
set refused_far [new_net eco2_end_arm_refused]
set next_state [new_net eco2_arm_refused_next]

rewire $spare(aoi) A1 $arm_pending_tap
rewire $spare(aoi) A2 $running_tap
rewire $spare(aoi) B1 $seen
rewire $spare(aoi) Y $refused_low
rewire $spare(inv) A $refused_low
rewire $spare(inv) Y $refused
rewire $spare(buf) A $refused
rewire $spare(buf) X $refused_far
rewire $spare(nor) A $accept_tap
rewire $spare(nor) B $refused_low
rewire $spare(nor) Y $next_state

rewire $spare(flop) D $next_state
rewire $spare(flop) CLK $clock_tap
rewire $spare(flop) RESET_B $reset_tap
rewire $spare(flop) SCE $scan_enable_tap
rewire $spare(flop) SCD $scan_link
rewire $spare(flop) Q $seen
rewire $scan_next SCD $seen

foreach entry $selects {
  lassign $entry select pin
  rewire $select $pin $refused_far
}

foreach net [lsort -unique $held_nets] {
  $net setDoNotTouch 1
}

# Cells and loads
if {[cell_masters] ne $start_cells} {
  utl::error FLW 94 "The ECO changed the cells."
}
set listed [lmap entry $nets_at_limit {lindex $entry 0}]
foreach net [$block getNets] {
  if {[sink_count $net] > 7 && [$net getSigType] ni {POWER GROUND} && ![string match spare_g*_low [$net getName]] &&
      ![string match spare_g*_high [$net getName]] && [$net getName] ni $listed} {
    utl::error FLW 96 "[$net getName] has [sink_count $net] loads and is not listed."
  }
}

# Wires of the changed nets
remove_changed_wires $connections
global_route -end_incremental -allow_congestion
set_thread_count $route_threads
set route_report $::env(RESULTS_DIR)/eco2_drc.rpt
detailed_route -output_drc $route_report -verbose 1
utl::info FLW 65 "Router markers left: [count_route_markers $route_report]."
if {[count_route_markers $route_report] > 0} {
  utl::error FLW 95 "The ECO's routing left markers, listed in $route_report."
}
if {[check_antennas] > 0} {
  utl::error FLW 67 "Nets break the antenna rules."
}
check_placement -verbose
check_supplies
if {[check_wiring] > 0} {
  utl::error FLW 66 "The routed wires have opens or dead ends."
}

# Used spares and the nets brought to the library's limit, for the spare check's list
set file [open $::env(RESULTS_DIR)/used_spares.txt w]
foreach {kind role} {flop "holds u_scheduler.arm_refused_seen" aoi "NOT arm_refused from arm_pending, running and the flag"
                     inv "arm_refused" buf "drives arm_refused to the report queue's bit 38 select"
                     nor "the flag's next state, cleared by an accepted arm"} {
  puts $file [format "cell  %-22s %s" [$spare($kind) getName] $role]
}
foreach entry $nets_at_limit {
  puts $file [format "net   %-22s %s" {*}$entry]
}
close $file

write_corner_parasitics $::env(RESULTS_DIR)/final
report_corners "After the ECO"
foreach inst [concat [lmap kind $spare_kinds {set spare($kind)}] [lmap entry $selects {lindex $entry 0}]] {
  foreach side {max min} {
    report_checks -through [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] \
      -path_delay $side -format end -digits 3
  }
}
foreach side {max min} {
  report_checks -to [get_pins [$spare(flop) getName]/D] -path_delay $side -digits 3
  report_checks -to [get_pins [$scan_next getName]/SCD] -path_delay $side -digits 3
}
report_worst_paths 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage final
