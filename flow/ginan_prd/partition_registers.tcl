# Count and mean clock arrival of the routed partition's registers behind its clock pin, at the slow and the fast corner

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/finish.tcl
source $::env(FLOW_DIR)/ginan_prd/reference.tcl

load_stage final
read_corner_parasitics $::env(RESULTS_DIR)/final
load_tree_constraints
# Port loads set after the parasitics are timed wrongly until these are read again
read_corner_parasitics $::env(RESULTS_DIR)/final

set file [open $::env(BLOCK_REGISTERS) w]
dict for {corner figures} [mean_arrivals [register_arrivals clk {slow fast}] {slow fast}] {
  puts $file "$corner [format {%d %.6f} {*}$figures]"
}
close $file
