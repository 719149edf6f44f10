import os
import re
import sys

import klayout.db as db


def settings(name):
    value = os.environ.get(name, "").strip()
    if not value:
        sys.exit(f"gds: {name} is not set")
    return value


design_def, output_gds = sys.argv[1:3]
top_name = settings("DESIGN_NAME")
allowed_empty = re.compile(settings("GDS_ALLOW_EMPTY"))
cell_gds = settings("GDS_FILES").split()
lefs = [settings("TECH_LEF")] + settings("SC_LEF").split() + settings("ADDITIONAL_LEFS").split()

# TECHNOLOGY
# The platform's .lyt gives the layer map. Its LEF list is relative to where the flow runs, so the LEFs are named
# here with full paths instead.
technology = db.Technology()
technology.load(settings("KLAYOUT_TECH_FILE"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = cell_gds
lefdef.paths_relative_to_cwd = True
for path in lefs + cell_gds + [design_def]:
    if not os.path.isfile(path):
        sys.exit(f"gds: cannot read {path}")

# DESIGN
layout = db.Layout()
layout.read(design_def, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: {design_def} holds no cell {top_name}")

# EMPTY CELLS
# A cell that no GDS file resolves stays empty. Only the memories may, since the kit ships no layout for them.
empty = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.is_ghost_cell():
        if not allowed_empty.fullmatch(cell.name):
            empty.append(cell.name)
if empty:
    sys.exit(f"gds: no layout for {len(empty)} cells, such as {' '.join(sorted(empty)[:5])}")

# Cells that the design does not use are dropped.
used = set(top.called_cells()) | {top.cell_index()}
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())

layout.write(output_gds)
print(f"gds: wrote {output_gds} with {len(used)} cells, empty: "
      f"{' '.join(sorted({layout.cell(i).name for i in used if layout.cell(i).is_empty()})) or 'none'}")
