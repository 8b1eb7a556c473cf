# Bad input of the flow's constraint check: a placed level with one functional flop's clock pin cut loose.
# The check must set the spare flops apart and still stop on this flop.

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/place.tcl

load_stage 2_place
load_constraints
check_constraints

foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    utl::info FLW 32 "Clock of [$inst getName] cut."
    break
  }
}
check_constraints
