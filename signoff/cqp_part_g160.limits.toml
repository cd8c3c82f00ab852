# Channel partition (four write channels, one read group), speed grade 160 MHz: core_clk at
# 160 MHz, the write and recovered clocks at 50 MHz (800 MB/s over 16 channels).
# Each entry is at least as hard as at 140 MHz: shorter periods, a transition limit, and the
# uncertainties unchanged.
# Targets at the slow corner, 1.08 V, 125 C, with OCV; hold also at the fast corner.
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the 16,000-cell estimate

[timing]
max_slew_ns = 1.0              # every net in every mode, clocks included; the kit's cells allow 2.5

# Functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 6.25               # 160 MHz
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "wclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz, the fastest write clock
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "rclk*"
modes = ["func"]
period_ns = 20.0               # 50 MHz, the fastest recovered clock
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

# The 140 MHz outline bound: 765 x 1,693 um at the 56% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1.30e6
