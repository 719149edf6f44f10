include = ["signoff/gyor_ipu_1200_eco1.limits.toml", "signoff/block.toml", "eco/eco1/frozen_1200.toml"]
design = "build/eco1/source/design_1200.json"

[vars]
layout = "build/eco1/flow_1200"
start = "build/flow_1200"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "833" }

# FROZEN
# The ECO starts from the grade's release database. Only the new cones' cells are placed, and every start cell
# stays where it is.
[frozen]
start = "$start/final/gyor_ipu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
