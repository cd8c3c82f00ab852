# Top level at the 160 MHz speed grade, on the same layout
include = ["signoff/cqp_top_g160.limits.toml", "signoff/cqp_top.shared.toml"]
name = "cqp_top-g160"
design = "designs/cqp_top_g160.json"

[[mode]]
name = "func"
sdc = ["constraints/cqp_top.func.sdc"]
vars = { GRADE = "160" }

[[mode]]
name = "shift"
sdc = ["constraints/cqp_top.shift.sdc"]

# The partition, judged by its own run at this grade, which runs first
[[macro]]
name = "cqp_part"
lef = "$part_views/cqp_part.lef"
gds = "$part_views/cqp_part.gds"
lib = { slow = "$part_views/cqp_part_slow.lib", typical = "$part_views/cqp_part_typ.lib", fast = "$part_views/cqp_part_fast.lib" }
report = "build/signoff/cqp_part-g160/report.json"

# The bench runs core_clk at 7.14 ns beside its own 22.72 ns wclk, which gives 3.18 core cycles a
# write cycle, no easier than the grade's 3.2. The power run takes core_clk at the grade's period.
[power]
workload = "test=workload +period_ns=6.25"
