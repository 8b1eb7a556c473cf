# Derating off, since the views check times clock insertion and clock to output without it; then the session's own
# timer at one report port at the clock transitions around 0.174 ns, set back to none before the model is written
unset_timing_derate
foreach slew {0 0.0966 0.174 0.3294} {
  set_input_transition $slew [get_ports clk]
  foreach min_max {min max} {
    set path [lindex [find_timing_paths -rise_to [get_ports {rpt_data[47]}] -path_delay $min_max -unconstrained] 0]
    puts [format "clock_point %s %s %.5f" $slew $min_max [expr {[$path data_arrival_time] * 1e9}]]
  }
}
set_input_transition 0 [get_ports clk]
