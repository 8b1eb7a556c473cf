# Top placement, with the antenna port cells kept in the west strip

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/ginan_prd/setup.tcl
source $::env(FLOW_DIR)/ginan_prd/strip.tcl

load_stage 1_floorplan
load_constraints

fill_antenna_strip
global_placement -skip_io -density $place_density
scan_stitch $scan_chains $first_stage_pattern $scan_column_width
check_constraints

# Functional mode holds scan_en and test_mode at 0, and port buffers and repairs pass over held nets,
# so they are let go for these steps to give both nets a buffer tree
unset_case_analysis [get_ports [list $scan_enable $test_mode]]
buffer_ports
fill_antenna_strip
global_placement -skip_io -density $place_density -timing_driven
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports [list $scan_enable $test_mode]]
repair_timing -setup
fill_antenna_strip
detailed_placement
improve_placement
check_placement -verbose
check_supplies

report_placement
save_stage 2_place
