# Top ECO round on the routed database: repairs on sign-off's parasitics, and only what changed is rerouted

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/common/finish.tcl
source $::env(FLOW_DIR)/ginan_prd/setup.tcl
source $::env(FLOW_DIR)/ginan_prd/strip.tcl
source $::env(FLOW_DIR)/ginan_prd/reference.tcl

# A round on sign-off's parasitics starts from the layout that sign-off read, which eco-parasitics-* copies beside
# them, so that every net is timed on its own parasitics. The first round starts from the flow's final database.
if {[file exists $::env(SIGNOFF_DIR)/start.odb]} {
  read_db $::env(SIGNOFF_DIR)/start.odb
} else {
  load_stage 5_final
}
load_tree_constraints
read_eco_parasitics $::env(SIGNOFF_DIR) $::env(RESULTS_DIR)/5_final
report_corners "Before the ECO round"

remove_fillers
set_routing_capacity $min_routing_layer $max_routing_layer $layer_adjustments
global_route -start_incremental
set masters [cell_masters]
set connections [net_connections]

repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $eco_setup_margin
add_flat_reference $::env(BLOCK_REGISTERS)
# Shift paths get hold repair too, so the scan enable and the test mode are let go for it
unset_case_analysis [get_ports [list $scan_enable $test_mode]]
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
set_case_analysis 0 [get_ports [list $scan_enable $test_mode]]

# In shift mode the tester releases rst_n on the shift clock with no delay, while the core reset synchronizer's
# flops see that clock a tree's latency later. Sign-off found removal missed there by up to 0.043 ns, which the
# hold repair leaves alone, so a delay cell goes ahead of their reset pins.
set reset_sync_pins [get_pins -of_objects [get_cells {u_core_reset.u_sync.*}] -filter "name == RESET_B"]
if {[llength $reset_sync_pins] != 2} {
  utl::error FLW 70 "Expected the two reset pins of the core reset synchronizer, found [llength $reset_sync_pins]."
}
if {[llength [get_cells -quiet core_reset_delay*]] == 0} {
  set block [ord::get_db_block]
  set flop [$block findInst [get_full_name [get_cells -of_objects [lindex $reset_sync_pins 0]]]]
  lassign [$flop getLocation] x y
  insert_buffer -buffer_cell $reset_delay_cell -load_pins $reset_sync_pins \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name core_reset_delay -net_name core_reset_delayed
}
pull_strip_buffers
set moved [fill_antenna_strip]

# Cells moved out of the strip are legalized with the new ones
set locked [lock_cells $masters]
unlock_cells $moved
detailed_placement
unlock_cells $locked
check_placement -verbose

# Detailed routes can fill gcells at the rims beside blocks past what the global router counts as their
# capacity, so this update accepts overflow there and leaves it to the detailed router
remove_changed_wires $connections
global_route -end_incremental -allow_congestion

repair_antennas $antenna_diode -ratio_margin $antenna_margin
fill_antenna_strip
set_thread_count $route_threads
set route_report $::env(RESULTS_DIR)/6_eco_drc.rpt
detailed_route -output_drc $route_report -verbose 1
utl::info FLW 65 "Router markers left: [count_route_markers $route_report]."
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

write_corner_parasitics $::env(RESULTS_DIR)/6_eco
report_corners "After the ECO round"
report_cell_area "After the ECO round"
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 6_eco
