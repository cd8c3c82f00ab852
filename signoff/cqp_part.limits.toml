# Channel partition (four write channels, one read group).
# Targets at the slow corner, 1.08 V, 125 C, with OCV; hold also at the fast corner.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the 16,000-cell estimate

[timing]

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.14               # 140 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "wclk"
modes = ["func"]
period_ns = 22.72              # 44 MHz, the fastest write clock
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 22.72              # 44 MHz, the fastest recovered clock
uncertainty_ns = [0.05, 0.5]

# Scan shift, 25 MHz on every clock pin
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

[limits]
ir_drop_pct = 2.0              # of the 3% budget; the top keeps 1%

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at the specification's 56% starting utilization: 765 x 1,693 um
[[goal]]
figure = "die_area_um2"
max = 1.30e6
