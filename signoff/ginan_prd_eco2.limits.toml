# Ginan-PRD top level after its metal-only ECO (release 1.3.1): the same limits as the top, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # ceiling: twice the top's own estimate of 13,000

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail, shared with the partitions

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Ring clock in functional mode: 20 MHz, asynchronous to the core
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.22]

# Core clock in functional mode: 138.24 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.22]

# Scan shift: 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Antenna streams
[[timing.port]]
name = "ant*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 20

# Report queue
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 20

# Register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Sustained workload: one root of 256 bins every 256 cycles, sixteen roots a repetition
[[goal]]
figure = "bench_root_cycles"
max = 256

[[goal]]
figure = "bench_repetition_roots"
min = 16

# Outline at RTL freeze: 52% in the partitions and 50% in the east column's free area give a die of
# 2,029.92 x 3,666.60 um (specification, Floorplan, Proposed outline for RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 7443000

# About 1.8 times as tall as wide
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.75
max = 1.85
