include = ["signoff/gyor_ipu_small.limits.toml", "signoff/block.toml"]
design = "design.json"

[vars]
layout = "build/flow_small"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }
