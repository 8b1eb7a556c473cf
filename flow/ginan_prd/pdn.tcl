# Top grid: Metal1 rails and TopMetal1 straps under TopMetal2 straps that are the die's supply pins.
# TopMetal2 joins the partitions' TopMetal1 pins, and TopMetal1 the list macros' Metal4 pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.4 -pitch 60.48 -offset 15.12
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

define_pdn_grid -name partition -macro -cells ginan_antenna
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# Turned R270, the list macros' supply pins run east-west on Metal4
define_pdn_grid -name list -macro -cells RM_IHPSG13_1P_256x48_c2_bm_bist -halo $partition_halo
add_pdn_stripe -grid list -layer TopMetal1 -width 2.4 -pitch 20.16 -offset 5.04
add_pdn_connect -grid list -layers {Metal4 TopMetal1}
add_pdn_connect -grid list -layers {TopMetal1 TopMetal2}

pdngen
check_supplies
