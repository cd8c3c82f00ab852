# Top level at 140 MHz, with the four hardened partitions
include = ["signoff/cqp_top.limits.toml", "signoff/cqp_top.shared.toml"]
design = "designs/cqp_top.json"

[[mode]]
name = "func"
sdc = ["constraints/cqp_top.func.sdc"]
vars = { GRADE = "140" }

[[mode]]
name = "shift"
sdc = ["constraints/cqp_top.shift.sdc"]

# The partition, judged by its own run at this grade, which runs first
[[macro]]
name = "cqp_part"
lef = "$part_views/cqp_part.lef"
gds = "$part_views/cqp_part.gds"
lib = { slow = "$part_views/cqp_part_slow.lib", typical = "$part_views/cqp_part_typ.lib", fast = "$part_views/cqp_part_fast.lib" }
report = "build/signoff/cqp_part/report.json"
