# Ginan-PRD top level, scan shift mode

# Core clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift mode selects the scan inputs of every flop
set_case_analysis 1 [get_ports scan_en]
# and opens every clock gate's test enable and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
# Every net keeps one load free below the cells' fanout limit of 8, for a metal-only ECO that taps it
set_max_fanout 7 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Scan ports, core chains on bits 18 to 0 and the ring chain on bit 19
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 10.0 [get_ports [concat scan_en $core_scan_in]]
set_input_delay {*}$core_outside -min 0.0 [get_ports [concat scan_en $core_scan_in]]
set_output_delay {*}$core_outside -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 10.0 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 10.0 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[19]}]

# Resets
# With the synchronizers bypassed, the tester drives both resets on the shift clock like the scan inputs, and every
# flop's recovery and removal is timed against it.
set_input_delay {*}$core_outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
set_input_delay {*}$ring_outside -max 10.0 [get_ports ring_rst_n]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_rst_n]

# Functional ports keep their functional budgets
set_input_delay {*}$core_outside -max 3.3 [get_ports ant*]
set_input_delay {*}$core_outside -min 0.0 [get_ports ant*]
set_input_delay {*}$core_outside -max 2.9 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 2.9 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_valid rpt_data[*]}]
set_input_delay {*}$ring_outside -max 25.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 25.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Core and ring crossing
# The functional paths between the two clocks stay in the netlist in this mode. We keep the functional bound of one
# core period on them, as the ring node's synchronizers and held words are the same, and check no hold between them.
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
