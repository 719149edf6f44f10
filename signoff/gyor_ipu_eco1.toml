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

# ECO BOUNDS
# The patched synthesis has 588 cells in the cones of the seven changed end points, and the start layout 824 in
# their old cones. The ECO adds at most the new cones and a tenth more for their repair, removes at most the old
# cones, and moves no start cell.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 647

[[goal]]
figure = "cells_removed"
max = 824
