# Ginan-PRD antenna partition: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                  # ceiling: twice the partition's own estimate of 20,000

[limits]
ir_drop_pct = 1.5              # half of the 3% per rail, shared with the top level

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Core clock in functional mode: 138.24 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.2338
uncertainty_ns = [0.05, 0.22]

# Scan shift: 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Outline at RTL freeze: 52% starting utilization of the partition core outside the macro halos,
# a die of 1,717.44 x 899.64 um (specification, Floorplan, Proposed outline for RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 1545100
