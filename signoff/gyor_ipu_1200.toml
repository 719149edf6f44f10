include = ["signoff/gyor_ipu_1200.limits.toml", "signoff/block.toml"]
design = "design_1200.json"

[vars]
layout = "build/flow_1200"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }
