# Partition grid: Metal1 rails, TopMetal1 straps that are the block's supply pins, Metal5 straps across the SRAMs

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.4 -pitch 60.48 -offset 15.12
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM supply pins run north-south on Metal4
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_*} -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -pitch 10.08 -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_supplies
