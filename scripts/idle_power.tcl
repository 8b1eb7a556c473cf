# Power of one routed level from the switching activity of a gate-level simulation (OpenROAD)

# Views
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_DESIGN)

# Functional mode, with the tree's own clock arrivals
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(POWER_SPEF)

# Activity of this instance of the level
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

report_activity_annotation > $::env(POWER_OUT).annotation
report_power -format json -digits 6 > $::env(POWER_OUT).json
report_power -digits 6 > $::env(POWER_OUT).txt
