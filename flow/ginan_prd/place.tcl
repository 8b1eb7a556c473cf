# Top placement, with the antenna port cells kept in the west strip

source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/place.tcl
source $::env(FLOW_DIR)/ginan_prd/setup.tcl

# Antenna port buffers and registers join the strip's group, and so do cells that repairs put in the strip
proc fill_antenna_strip {} {
  set block [ord::get_db_block]
  set group [$block findGroup antenna_ports]
  set strip [lindex [[$group getRegion] getBoundaries] 0]
  set members {}
  foreach bterm [$block getBTerms] {
    if {![string match ant* [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {$nets ne ""} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        lappend members $inst
        if {[$inst findITerm SCE] eq "NULL"} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
      lassign [$inst getLocation] x y
      if {$x >= [$strip xMin] && $x < [$strip xMax] && $y >= [$strip yMin] && $y < [$strip yMax]} {
        lappend members $inst
      }
    }
  }
  foreach inst [lsort -unique $members] {
    if {[$inst getGroup] eq "NULL"} {
      $group addInst $inst
    }
  }
  utl::info FLW 40 "[llength [$group getInsts]] cells in the antenna strip."
}

load_stage 1_floorplan
load_constraints

fill_antenna_strip
global_placement -skip_io -density $place_density
scan_stitch $scan_chains $first_stage_pattern $scan_column_width
check_constraints

# Functional mode holds scan_en and test_mode at 0, and port buffers and repairs pass over held nets,
# so they are let go for these steps to give both nets a buffer tree
unset_case_analysis [get_ports [list $scan_enable $test_mode]]
buffer_ports
fill_antenna_strip
global_placement -skip_io -density $place_density -timing_driven
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports [list $scan_enable $test_mode]]
repair_timing -setup
fill_antenna_strip
detailed_placement
improve_placement
check_placement -verbose
check_supplies

report_placement
save_stage 2_place
