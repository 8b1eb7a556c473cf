# Ginan-PRD top level, functional mode

# Core clock
create_clock -name clk -period 7.2338 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# and keeps the clock gates' test enables and the reset bypasses off
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
# Every net keeps one load free below the cells' fanout limit of 8, for a metal-only ECO that taps it
set_max_fanout 7 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Antenna streams
set_input_delay {*}$core_outside -max 3.3 [get_ports ant*]
set_input_delay {*}$core_outside -min 0.0 [get_ports ant*]

# Report queue
set_input_delay {*}$core_outside -max 2.9 [get_ports rpt_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]
set_output_delay {*}$core_outside -max 2.9 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rpt_valid rpt_data[*]}]

# Register ring
set_input_delay {*}$ring_outside -max 25.0 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0.0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 25.0 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0.0 [get_ports ring_out_*]

# Scan ports, core chains on bits 18 to 0 and the ring chain on bit 19
# The chains carry nothing in this mode. The core chains get the report port's budget and the ring chain the ring's,
# so that no port is left untimed once the chains are stitched.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
    lappend core_scan_in "scan_in\[$bit\]"
    lappend core_scan_out "scan_out\[$bit\]"
}
set_input_delay {*}$core_outside -max 2.9 [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max 2.9 [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$ring_outside -max 25.0 [get_ports {scan_in[19]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_outside -max 25.0 [get_ports {scan_out[19]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[19]}]

# Resets
# rst_n is asynchronous and released through its synchronizer, so we bound only its path to that synchronizer, to one
# core cycle. Removal is not checked, since the synchronizer handles the release.
set_max_delay 7.2338 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n likewise reaches only the ring node's synchronizer, within half a ring cycle as the ring's data ports do.
set_max_delay 25.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Core and ring crossing
# The ring node hands requests to the core and answers back through two-stage synchronizers, and holds command, address
# and data until the other side acknowledges. We bound every path between the two clocks to one core period, so held
# words settle before the synchronized strobe that qualifies them is seen. Hold is not checked between the two clocks.
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.2338 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
