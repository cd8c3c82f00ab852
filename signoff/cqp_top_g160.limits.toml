# Top level, speed grade 160 MHz: core_clk at 160 MHz, the write and recovered clocks at
# 50 MHz (800 MB/s over 16 channels), 3.2 core cycles a write clock.
# Each entry is at least as hard as at 140 MHz: shorter periods, a transition limit, and the
# port budgets and uncertainties unchanged, since they are the buffer manager's and the PHYs'
# own times.
# Targets at the slow corner, 1.08 V, 125 C, with OCV; hold also at the fast corner.
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # ceiling: twice the 14,000-cell estimate of the top's own logic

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

# North edge, core_clk: ingress stream in, ready, fetch requests, releases and status out
[[timing.port]]
name = "ig_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "fr_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "dr_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 2.9]

# South edge: write symbols to the write PHY, timed at its wclk edge
[[timing.port]]
name = "ws_*"
modes = ["func"]
output_ns = [-1.0, 9.1]
against = "pin"

# South edge: read-back symbols, valid 2.0 to 11.4 ns after their group's rclk
[[timing.port]]
name = "rb*"
modes = ["func"]
input_ns = [2.0, 11.4]
against = "pin"

[limits]
ir_drop_pct = 1.0              # of the 3% budget; each partition keeps 2%

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

# Sustained workload: one symbol per channel per wclk, ingress busy at most 5 of 8 core
# cycles, measured at 3.2 core cycles a write clock or fewer
[[goal]]
figure = "bench_write_symbols_permille"
min = 1000

[[goal]]
figure = "bench_ingress_busy_permille"
max = 625

# The 140 MHz outline bound: four 56% partitions in a row with channels of at most 25 um, 1.6 to 1
[[goal]]
figure = "die_area_um2"
max = 6.23e6
