# Views of the placed partition for the top: its abstract and one corner's timing model.
# A session holds one corner, or every model gets the slow corner's clock-to-output.

source $::env(FLOW_DIR)/common/setup.tcl

load_stage 2_place

# The ports' driving cells name the slow library, which the model would count into every arc
set sdc [open $::env(SDC_FILE)]
set lines [split [read $sdc] "\n"]
close $sdc
set model_sdc $::env(RESULTS_DIR)/abstract_$::env(CORNER).sdc
set kept [open $model_sdc w]
foreach line $lines {
  if {![string match "*set_driving_cell*" $line]} {
    puts $kept $line
  }
}
close $kept
read_sdc $model_sdc

estimate_parasitics -placement

# The model's arcs start at the clock pin, and the top adds its own source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$::env(CORNER) -cell_name $::env(DESIGN_NAME) \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$::env(CORNER).lib

if {$::env(CORNER) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
}
