# The model written by sta from the same netlist, parasitics and constraints as the flow's view session
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design ginan_prd
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ginan_prd_slow -cell_name ginan_prd $::env(MODEL)
