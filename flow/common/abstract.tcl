# Views of the partition for the top: its abstract and one corner's timing model.
# A session holds one corner, or every model gets the slow corner's clock-to-output.

source $::env(FLOW_DIR)/common/setup.tcl

# The placed partition serves the top's floorplan and placement, the routed one its tree and routing
set stage 2_place
set views $::env(RESULTS_DIR)
if {[info exists ::env(ABSTRACT_STAGE)]} {
  set stage $::env(ABSTRACT_STAGE)
  set views $::env(VIEWS_DIR)
}
load_stage $stage

# The ports' driving cells name the slow library, which the model would count into every arc
set sdc [open $::env(SDC_FILE)]
set lines [split [read $sdc] "\n"]
close $sdc
set model_sdc $views/abstract_$::env(CORNER).sdc
set kept [open $model_sdc w]
foreach line $lines {
  if {![string match "*set_driving_cell*" $line]} {
    puts $kept $line
  }
}
close $kept

# Behind the tree the model carries the partition's own insertion delay
if {$stage eq "2_place"} {
  read_sdc $model_sdc
  estimate_parasitics -placement
} else {
  # The routed stage's parasitics of this corner, or those that VIEW_SPEF names
  set spef $::env(RESULTS_DIR)/${stage}_$::env(CORNER).spef
  if {[info exists ::env(VIEW_SPEF)]} {
    set spef $::env(VIEW_SPEF)
  }
  set ::clock_tree_built 1
  read_spef $spef
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  # Port loads set after the parasitics are timed wrongly until these are read again
  read_spef $spef
}

# The model's arcs start at the clock pin, and the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
