# First functional ECO on the routed top of release 1.0.1: the end window of an occasion
#
# The fixed scheduler stops the partitions' capture once the occasion has drained, instead of after the end report,
# and ORs the input errors still in the port registers into the end report's flag. On the routed netlist that is
# one inverter and one OR gate:
#   - the capture enable's clear, an a21oi input that end_push drives, takes "drained" from a new inverter on the
#     drained logic's NAND, whose output is low exactly when the occasion has drained;
#   - the end report flag's load mux takes the OR of input_error_seen and the four input error registers, which
#     the input_error_event register already has as one OR4.
# Every object is found from register names and checked for its function, so a netlist that differs stops here.

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/common/finish.tcl
source $::env(FLOW_DIR)/ginan_prd/setup.tcl

read_db $::env(ECO_START).odb
set block [ord::get_db_block]

# Timing before the change, on the start's own extraction
load_tree_constraints
read_corner_parasitics $::env(ECO_START)
report_corners "Release 1.0.1"

# Netlist queries
# The database keeps the netlist's escaped brackets in instance names
proc find_register {name} {
  set name [string map {\[ \\[ \] \\]} $name]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 80 "Expected one register $name, found [llength $found]."
  }
  return [lindex $found 0]
}

proc output_net {inst pin} {
  return [[$inst findITerm $pin] getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 81 "Net [$net getName] has no driving cell."
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc expect_master {inst pattern what} {
  if {![string match $pattern [master_of $inst]]} {
    utl::error FLW 82 "Expected $what to be a $pattern, found [$inst getName] ([master_of $inst])."
  }
}

# The net that a chain of buffers repeats
proc buffered_source {net} {
  while {1} {
    set inst [driver_of $net]
    if {![string match sg13g2_buf_* [master_of $inst]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# The input pin of a cell whose net repeats the given net
proc pin_from {inst pins net} {
  set found {}
  foreach pin $pins {
    if {[buffered_source [[$inst findITerm $pin] getNet]] eq $net} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 83 "Expected one pin of [$inst getName] on [$net getName], found [llength $found]."
  }
  return [lindex $found 0]
}

# Combinational cells in the fan-in of a net, up to the registers
proc fanin_cells {net depth} {
  set cells {}
  set nets [list $net]
  for {set level 0} {$level < $depth} {incr level} {
    set next {}
    foreach net $nets {
      set inst [driver_of $net]
      if {[$inst findITerm CLK] ne "NULL" || [lsearch -exact $cells $inst] >= 0} {
        continue
      }
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return $cells
}

# Capture enable's clear
set capture_flop [find_register u_scheduler.ctl_capture_enable]
set capture_gate [driver_of [[$capture_flop findITerm D] getNet]]
expect_master $capture_gate sg13g2_a21oi_* "the capture enable's next-state gate"
set end_push [output_net [find_register u_scheduler.end_push] Q]
set clear_pin [pin_from $capture_gate {A1 A2} $end_push]

set ending [output_net [find_register u_scheduler.ending] Q]
set drained_nands {}
foreach inst [fanin_cells [[[find_register u_scheduler.end_push] findITerm D] getNet] 8] {
  if {[string match sg13g2_nand4_* [master_of $inst]]} {
    foreach pin {A B C D} {
      if {[buffered_source [[$inst findITerm $pin] getNet]] eq $ending} {
        lappend drained_nands $inst
      }
    }
  }
}
if {[llength $drained_nands] != 1} {
  utl::error FLW 84 "Expected one NAND4 of the drained condition, found [llength $drained_nands]."
}
set drained_low [output_net [lindex $drained_nands 0] Y]

# End report flag's load mux
set flag_flop [find_register {u_scheduler.end_word[40]}]
set flag_inverter [driver_of [[$flag_flop findITerm D] getNet]]
expect_master $flag_inverter sg13g2_inv_* "the end report flag's output inverter"
set flag_mux [driver_of [[$flag_inverter findITerm A] getNet]]
expect_master $flag_mux sg13g2_a22oi_* "the end report flag's load mux"
set error_seen [output_net [find_register u_scheduler.input_error_seen] Q]
set flag_pin [pin_from $flag_mux {A1 A2 B1 B2} $error_seen]

set event_gate [driver_of [[[find_register u_scheduler.input_error_event] findITerm D] getNet]]
expect_master $event_gate sg13g2_or4_* "the input error event's OR"
foreach pin {A B C D} {
  set source [driver_of [[$event_gate findITerm $pin] getNet]]
  if {![regexp {^input_error\\\[[0-3]\\\]\$} [$source getName]]} {
    utl::error FLW 85 "The input error event's OR reads [$source getName] on $pin, not an input error register."
  }
}
set any_error [output_net $event_gate X]

utl::info FLW 86 "Capture clear: [$capture_gate getName]/$clear_pin from [[[$capture_gate findITerm $clear_pin] getNet] getName], drained from [$drained_low getName]."
utl::info FLW 87 "Report flag: [$flag_mux getName]/$flag_pin from [[[$flag_mux findITerm $flag_pin] getNet] getName], errors from [$any_error getName]."

# Netlist change
set masters [cell_masters]
set connections [net_connections]
global_route -start_incremental

proc add_cell {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc rewire {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

lassign [$capture_gate getLocation] x y
set drained_inverter [add_cell sg13g2_inv_1 eco1_drained_inverter $x $y]
set drained [odb::dbNet_create $block eco1_drained]
[$drained_inverter findITerm A] connect $drained_low
[$drained_inverter findITerm Y] connect $drained
rewire $capture_gate $clear_pin $drained

lassign [$flag_mux getLocation] x y
set flag_or [add_cell sg13g2_or2_1 eco1_error_or $x $y]
set flag_input [odb::dbNet_create $block eco1_report_error]
[$flag_or findITerm A] connect [[$flag_mux findITerm $flag_pin] getNet]
[$flag_or findITerm B] connect $any_error
[$flag_or findITerm X] connect $flag_input
rewire $flag_mux $flag_pin $flag_input
global_connect

# Placement beside the gates they drive
# Only the fill around each new cell is taken out, so that every other cell and filler keeps its place.
set fill_window 12.0
proc remove_fill_near {inst window} {
  set removed {}
  lassign [$inst getLocation] x y
  set reach [ord::microns_to_dbu $window]
  foreach filler [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_fill_* [master_of $filler]]} {
      continue
    }
    lassign [$filler getLocation] fx fy
    if {abs($fx - $x) <= $reach && abs($fy - $y) <= $reach} {
      lappend removed [$filler getName]
      odb::dbInst_destroy $filler
    }
  }
  return $removed
}

set removed_fill {}
foreach inst [list $drained_inverter $flag_or] {
  lappend removed_fill {*}[remove_fill_near $inst $fill_window]
}
utl::info FLW 88 "[llength $removed_fill] fill cells taken out around the new cells."

set locked [lock_cells $masters]
detailed_placement
unlock_cells $locked
foreach inst [list $drained_inverter $flag_or] {
  lassign [$inst getLocation] x y
  utl::info FLW 89 [format "%s placed at (%.2f, %.2f) um." [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
filler_placement $fill_cells
check_placement -verbose
save_stage eco1_placed

# Routing of the changed nets
set_routing_capacity $min_routing_layer $max_routing_layer $layer_adjustments
remove_changed_wires $connections
global_route -end_incremental -allow_congestion
repair_antennas $antenna_diode -ratio_margin $antenna_margin
set_thread_count $route_threads
set route_report $::env(RESULTS_DIR)/eco1_drc.rpt
detailed_route -output_drc $route_report -verbose 1
utl::info FLW 65 "Router markers left: [count_route_markers $route_report]."
if {[count_route_markers $route_report] > 0} {
  utl::error FLW 90 "The ECO's routing left markers, listed in $route_report."
}
if {[check_antennas] > 0} {
  utl::error FLW 67 "Nets break the antenna rules."
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
if {[check_wiring] > 0} {
  utl::error FLW 66 "The routed wires have opens or dead ends."
}

write_corner_parasitics $::env(RESULTS_DIR)/final
report_corners "After the ECO"
report_cell_area "After the ECO"
foreach inst [list $drained_inverter $flag_or] {
  foreach side {max min} {
    report_checks -through [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] \
      -path_delay $side -format end -digits 3
  }
}
report_worst_paths 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage final
