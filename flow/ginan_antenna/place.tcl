# Partition placement, with the scan chains stitched in the order of a first placement

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/ginan_antenna/setup.tcl

load_stage 1_floorplan
load_constraints

global_placement -skip_io -density $place_density
scan_stitch $scan_chains $first_stage_pattern $scan_column_width
check_constraints

# Spare groups over the core, clear of release 1.2's most congested tiles, and denser around the control units.
# They are fixed before the timing-driven placement, which then places the design around them.
set spare_cluster [spare_cluster_rows $spare_row_width]
set spare_keep_outs [spare_keep_outs $::env(FLOW_DIR)/ginan_antenna/congestion_1_2.txt]
set spare_free [spare_places [core_box] $spare_place_step $spare_row_step $spare_cluster $spare_keep_outs]
set spare_groups [spare_cover [spare_row_points [core_box] $spare_point_step] $spare_free $spare_radius {} $spare_gap]
lappend spare_groups {*}[spare_cover [spare_unit_points [core_box] $spare_control_units $spare_point_step] $spare_free \
                           $spare_control_radius $spare_groups $spare_gap 1]
build_spare_groups $spare_groups $spare_cluster 0
report_spare_groups
check_constraints

# Functional mode holds scan_en and test_mode at 0, and port buffers and repairs pass over held nets,
# so they are let go for these steps to give both nets a buffer tree
unset_case_analysis [get_ports [list $scan_enable $test_mode]]
buffer_ports
global_placement -skip_io -density $place_density -timing_driven
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports [list $scan_enable $test_mode]]
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose
check_supplies

report_placement
save_stage 2_place
