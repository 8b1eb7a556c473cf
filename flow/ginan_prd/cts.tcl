# Top clock trees and the repairs behind them, at the slow and the fast corner together

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/common/finish.tcl
source $::env(FLOW_DIR)/ginan_prd/setup.tcl
source $::env(FLOW_DIR)/ginan_prd/strip.tcl
source $::env(FLOW_DIR)/ginan_prd/reference.tcl

load_stage 2_place
load_constraints

# Clock trees of the antenna strip
set strip_clock_nets [build_strip_clock_trees $tree_buffer $strip_leaf_size]
detailed_placement
set_cts_config -skip_nets $strip_clock_nets

# The partitions' clock pins are sinks whose own insertion delay comes from their timing views
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew -no_gate_clones
buffer_bare_clock_ports $tree_buffer
report_clock_skew

load_tree_constraints
estimate_parasitics -placement
report_corners "Tree"

repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup
add_flat_reference $::env(BLOCK_REGISTERS)
# Shift paths get hold repair too, so the scan enable and the test mode are let go for it
unset_case_analysis [get_ports [list $scan_enable $test_mode]]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports [list $scan_enable $test_mode]]
pull_strip_buffers
fill_antenna_strip
detailed_placement
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_clock_skew
report_corners "Clock tree stage"
report_cell_area "Clock tree stage"
report_worst_paths 10
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 3_cts
