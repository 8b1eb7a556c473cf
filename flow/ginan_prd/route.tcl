# Top routing: global route, repairs on its wires, antennas, detailed route and fill

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/common/finish.tcl
source $::env(FLOW_DIR)/ginan_prd/setup.tcl
source $::env(FLOW_DIR)/ginan_prd/strip.tcl
source $::env(FLOW_DIR)/ginan_prd/reference.tcl

load_stage 3_cts
load_tree_constraints
set_routing_capacity $min_routing_layer $max_routing_layer $layer_adjustments

protect_block_pins ginan_antenna $antenna_diode
# The list macros' address and data pins carry long Metal2 inside the macro, which the router's own antenna
# check undercounts against sign-off's, so each of their inputs gets a diode too
protect_block_pins RM_IHPSG13_1P_256x48_c2_bm_bist $antenna_diode 0
fill_antenna_strip
detailed_placement
check_placement -verbose

set congestion_report $::env(RESULTS_DIR)/4_route_congestion.rpt
file delete $congestion_report
global_route -congestion_report_file $congestion_report -congestion_iterations $congestion_iterations -verbose
stop_on_overflow $congestion_report
estimate_parasitics -global_routing
report_corners "Global route"

delay_strip_clock_trees $tree_buffer clk slow $strip_clock_tolerance

repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup -setup_margin $route_setup_margin
add_flat_reference $::env(BLOCK_REGISTERS)
# Shift paths get hold repair too, so the scan enable and the test mode are let go for it
unset_case_analysis [get_ports [list $scan_enable $test_mode]]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports [list $scan_enable $test_mode]]
pull_strip_buffers
fill_antenna_strip
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "Global route after repair"

repair_antennas $antenna_diode -ratio_margin $antenna_margin
fill_antenna_strip
check_placement -verbose

set_thread_count $route_threads
set route_report $::env(RESULTS_DIR)/4_route_drc.rpt
detailed_route -output_drc $route_report -verbose 1
utl::info FLW 65 "Router markers left: [count_route_markers $route_report]."
check_antennas

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

report_cell_area "Detailed route"
save_stage 4_route
