# Top placement, with the antenna port cells kept in the west strip

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/ginan_prd/setup.tcl
source $::env(FLOW_DIR)/ginan_prd/strip.tcl

load_stage 1_floorplan
load_constraints

fill_antenna_strip
global_placement -skip_io -density $place_density
scan_stitch $scan_chains $first_stage_pattern $scan_column_width
check_constraints

# Spare groups over the east column, clear of the list macros' halos and of release 1.2's most congested tiles,
# and denser around the control units, then two in each partition's stretch of the antenna strip. They are fixed
# before the timing-driven placement, which then places the design around them.
set spare_cluster [spare_cluster_rows $spare_row_width]
set spare_keep_outs [spare_keep_outs $::env(FLOW_DIR)/ginan_prd/congestion_1_2.txt]
set column [column_box]
set spare_free [spare_places $column $spare_place_step $spare_row_step $spare_cluster $spare_keep_outs]
set spare_groups [spare_cover [spare_row_points $column $spare_point_step] $spare_free $spare_radius {} $spare_gap]
lappend spare_groups {*}[spare_cover [spare_unit_points $column $spare_control_units $spare_point_step] $spare_free \
                           $spare_control_radius $spare_groups $spare_gap 1]
set next_group [build_spare_groups $spare_groups $spare_cluster 0]
place_strip_spares $next_group $spare_keep_outs
report_spare_groups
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
