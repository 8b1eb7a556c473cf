# Ginan-PRD antenna partition, scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]
# and opens every clock gate's test enable
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
# Every net keeps one load free below the cells' fanout limit of 8, for a metal-only ECO that taps it
set_max_fanout 7 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan ports
# The top joins them to its own scan pins without registers, so the outside budget is the top's 10 ns plus 5 ns for the
# buffered route across the die (the specification, section Partition port budgets).
set_input_delay {*}$outside -max 15.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 15.0 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Reset
# With the top's synchronizer bypassed, the tester drives rst_n on the shift clock like the scan inputs.
set_input_delay {*}$outside -max 15.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Partition ports keep their functional budgets
set inputs [get_ports {ant_* ctl_*}]
set outputs [get_ports {sts_* head_valid noise_sum[*] wrap_power[*] bin_*}]
set_input_delay {*}$outside -max 2.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 2.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
