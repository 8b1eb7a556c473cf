# Ginan-PRD antenna partition, functional mode

# Core clock
create_clock -name clk -period 7.2338 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# and keeps the clock gates' test enables off
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
# Every net keeps one load free below the cells' fanout limit of 8, for a metal-only ECO that taps it
set_max_fanout 7 [current_design]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Partition ports
# Every port is registered on both sides, with the top's register beside the port group, so 2.5 ns of the period is
# left outside (the specification, section Partition port budgets).
set inputs [get_ports {ant_* ctl_*}]
set outputs [get_ports {sts_* head_valid noise_sum[*] wrap_power[*] bin_*}]
set_input_delay {*}$outside -max 2.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 2.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# Reset
# rst_n is the top's synchronized core reset, so its release is timed like any other input.
set_input_delay {*}$outside -max 2.5 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan ports
# The chains carry nothing in this mode and keep the partition's port budget, so that no port is left untimed.
set_input_delay {*}$outside -max 2.5 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2.5 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
