include = ["signoff/gyor_ipu_eco2.limits.toml", "signoff/block.toml", "eco/eco2/frozen.toml"]
design = "build/eco2/source/design.json"

[vars]
layout = "build/eco2/flow"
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
# The ECO starts from the grade's release 1.4 database and changes metal and via layers alone: every cell, fill
# and tap keeps its place and type, and the patch takes spare cells that the base layers already hold.
[frozen]
start = "$start/final/gyor_ipu.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

# ECO GOALS
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
