# Top grid: Metal1 rails and TopMetal1 straps under TopMetal2 straps that run from the west edge to the east edge.
# TopMetal2 joins the partitions' TopMetal1 pins, and TopMetal1 the list macros' Metal4 pins.

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.4 -pitch 60.48 -offset 15.12
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 50.4 -offset 12.6 -extend_to_boundary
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

# Supply pins at both ends of every TopMetal2 strap, on the west and east edges, where the chip's straps join them
# end on. The grid's IR analysis feeds the straps there too, so it counts the drop along them.
set supply_pin_length 4.0
set block [ord::get_db_block]
set die [$block getDieArea]
set pin_length [ord::microns_to_dbu $supply_pin_length]
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
  }
  $term setSigType $use
  $term setIoType INOUT
  $term setSpecial
  # The grid generator leaves stubs of its own at the ends of the extended straps, which these pins replace
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  set straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
        continue
      }
      if {[$box xMin] != [$die xMin] || [$box xMax] != [$die xMax]} {
        utl::error FLW 77 "A $net_name strap on TopMetal2 does not reach both edges of the die."
      }
      foreach {left right} [list [$die xMin] [expr {[$die xMin] + $pin_length}] \
                              [expr {[$die xMax] - $pin_length}] [$die xMax]] {
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin [$box getTechLayer] $left [$box yMin] $right [$box yMax]
        $pin setPlacementStatus FIRM
      }
      incr straps
    }
  }
  if {$straps == 0} {
    utl::error FLW 78 "$net_name has no TopMetal2 strap."
  }
  utl::info FLW 79 "$net_name: $straps TopMetal2 straps, each with a pin at both ends."
}
check_supplies
