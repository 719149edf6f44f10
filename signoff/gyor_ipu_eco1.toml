include = ["signoff/gyor_ipu_eco1.limits.toml", "signoff/block.toml", "eco/eco1/frozen.toml"]
design = "build/eco1/source/design.json"

[vars]
layout = "build/eco1/flow"
start = "build/flow"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "909" }

# FROZEN
# The ECO starts from the grade's release database. Only the new cones' cells are placed, and every start cell
# stays where it is.
[frozen]
start = "$start/final/gyor_ipu.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
