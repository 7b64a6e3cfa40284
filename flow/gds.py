# GDS of rac_slice from the routed DEF and the kit's cell layouts
import os
import re
import sys

import klayout.db as db

def_file, gds_file, tech_file = sys.argv[1:4]
lef_files = os.environ["GDS_LEFS"].split()
cell_gds_files = os.environ["GDS_CELLS"].split()
allow_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))

# Read the DEF with the platform's layer map
# LEF paths are given in full, since the technology file's paths count from the DEF's folder.
technology = db.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Empty every cell that the DEF reader drew from LEF, keeping the vias and the top
drawn = set()
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
        continue
    cell.clear()
    drawn.add(cell.name)

# Fill them from the kit's cell layouts
for path in cell_gds_files:
    layout.read(path)
    print(f"gds: merged {path}")

# Stop on a cell without a layout, unless it may stay empty
missing = sorted(cell.name for cell in layout.each_cell()
                 if cell.name in drawn and cell.is_empty() and not allow_empty.match(cell.name))
if missing:
    print(f"gds: cells without a layout: {', '.join(missing[:20])}")
    sys.exit(1)
empty = sorted(cell.name for cell in layout.each_cell() if cell.name in drawn and cell.is_empty())
print(f"gds: empty cells allowed: {', '.join(empty)}")

# Drop the cells that the kit's files bring but the design does not use
unused = [cell.cell_index() for cell in layout.each_cell()
          if cell.parent_cells() == 0 and cell.cell_index() != top.cell_index()]
for index in unused:
    if layout.is_valid_cell_index(index):
        layout.delete_cell_rec(index)

layout.write(gds_file)
print(f"gds: wrote {gds_file}")
