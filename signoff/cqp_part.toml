# Channel partition at 140 MHz, hardened once and placed four times at the top
include = ["signoff/cqp_part.limits.toml", "signoff/cqp_part.shared.toml"]
design = "designs/cqp_part.json"

[[mode]]
name = "func"
sdc = ["constraints/cqp_part.func.sdc"]
vars = { GRADE = "140" }

[[mode]]
name = "shift"
sdc = ["constraints/cqp_part.shift.sdc"]
