# Final database of a routed level, timed on extracted wires at the slow and the fast corner

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/common/finish.tcl

load_stage 4_route
load_tree_constraints

check_placement -verbose
check_supplies
if {[check_wiring] > 0} {
  utl::error FLW 66 "The routed wires have opens or dead ends."
}
if {[check_antennas] > 0} {
  utl::error FLW 67 "Nets break the antenna rules."
}

write_corner_parasitics $::env(RESULTS_DIR)/5_final

report_clock_skew
report_corners "Final"
report_cell_area "Final"
report_worst_paths 20
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
save_stage 5_final
