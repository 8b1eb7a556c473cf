# The flow's view session (flow/common/abstract.tcl), with the trial's lines run just ahead of the model's writing
rename write_timing_model writer_trials_write_model
proc write_timing_model {args} {
  if {$::env(TRIAL_TCL) ne ""} {
    source $::env(TRIAL_TCL)
  }
  writer_trials_write_model {*}$args
}
source $::env(FLOW_DIR)/common/abstract.tcl
