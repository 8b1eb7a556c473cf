# Partition clock tree and the repairs behind it, at the slow and the fast corner together

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/floorplan.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/common/finish.tcl
source $::env(FLOW_DIR)/ginan_antenna/setup.tcl

load_stage 2_place
load_constraints

# Root and capture gates just inside the clock pin, each beside the registers of its enable
set clock_pin [[[ord::get_db_block] findBTerm clk] getBBox]
set gate_x [expr {[microns [$clock_pin xMin]] - 20.0}]
set gate_y [microns [$clock_pin yMin]]
set gathered {}
foreach gate $root_gates {
  lappend gathered {*}[gather_clock_gate $gate $gate_x $gate_y]
  set gate_y [expr {$gate_y - 10.0}]
}
detailed_placement
fix_cells $gathered

estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $tree_cluster_size -max_skew $tree_max_skew -no_gate_clones
buffer_bare_clock_ports $tree_buffer
report_clock_skew

load_tree_constraints
estimate_parasitics -placement
report_corners "Tree"

repair_design -slew_margin $design_margin -cap_margin $design_margin
repair_timing -setup
# Shift paths get hold repair too, so the scan enable and the test mode are let go for it
unset_case_analysis [get_ports [list $scan_enable $test_mode]]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports [list $scan_enable $test_mode]]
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
