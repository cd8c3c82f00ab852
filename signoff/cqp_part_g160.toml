# Channel partition at the 160 MHz speed grade, on the same layout
include = ["signoff/cqp_part_g160.limits.toml", "signoff/cqp_part.shared.toml"]
name = "cqp_part-g160"
design = "designs/cqp_part_g160.json"

[[mode]]
name = "func"
sdc = ["constraints/cqp_part.func.sdc"]
vars = { GRADE = "160" }

[[mode]]
name = "shift"
sdc = ["constraints/cqp_part.shift.sdc"]

# The bench runs core_clk at 7.14 ns beside its own 22.72 ns wclk, which gives 3.18 core cycles a
# write cycle, no easier than the grade's 3.2. The power run takes core_clk at the grade's period.
[power]
workload = "test=workload +period_ns=6.25"
