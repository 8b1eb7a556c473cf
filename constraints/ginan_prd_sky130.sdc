# Ginan-PRD on sky130, the synthesized reference at the predecessor's 92.16 MHz

# Core clock
create_clock -name clk -period 10.85 [get_ports clk]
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

# The SRAM has only a typical view, so its delays get twice the cells' variation.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# and keeps the clock gates' test enables and the reset bypasses off
set_case_analysis 0 [get_ports test_mode]

# Port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Antenna streams
set_input_delay -clock clk -max 3.3 [get_ports ant*]
set_input_delay -clock clk -min 0.0 [get_ports ant*]

# Report queue
set_input_delay -clock clk -max 2.9 [get_ports rpt_ready]
set_input_delay -clock clk -min 0.0 [get_ports rpt_ready]
set_output_delay -clock clk -max 2.9 [get_ports {rpt_valid rpt_data[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {rpt_valid rpt_data[*]}]

# Register ring
set_input_delay -clock ring_clk -max 25.0 [get_ports ring_in_*]
set_input_delay -clock ring_clk -min 0.0 [get_ports ring_in_*]
set_output_delay -clock ring_clk -max 25.0 [get_ports ring_out_*]
set_output_delay -clock ring_clk -min 0.0 [get_ports ring_out_*]

# Scan ports, unused in this mode
set_input_delay -clock clk -max 2.9 [get_ports scan_in*]
set_output_delay -clock clk -max 2.9 [get_ports scan_out*]

# Resets
# Both resets are asynchronous and released through their synchronizers, so we bound only their paths to them.
set_max_delay 10.85 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 25.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Core and ring crossing
# Words between the two clocks are held until the synchronized strobe that qualifies them is seen, so one core period
# bounds every path between them, and hold is not checked.
set_max_delay 10.85 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10.85 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
