# GDS merge

import sys
import pya

# Read the routed DEF with the layer map of the kit's technology file
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()
print(f"gds: read {top.name} with {layout.cells()} cells")

# Empty the cells that the DEF drew from LEF views, then read their real layouts over them
abstracts = [cell for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_")]
for cell in abstracts:
    cell.clear()
for name in gds.split():
    layout.read(name)
    print(f"gds: merged {name}")

# Stop on any cell that no layout filled
missing = sorted(cell.name for cell in abstracts if cell.is_empty())
if missing:
    print(f"gds: error: no layout for {len(missing)} cells: {' '.join(missing[:20])}")
    sys.exit(1)

# Copy the top's pin shapes from datatype 16 to the drawing datatype 20 of met1 to met5, so that
# the pins count as metal
for number in range(68, 73):
    pins = layout.find_layer(number, 16)
    if pins is None:
        continue
    drawing = layout.layer(number, 20)
    top.shapes(drawing).insert(top.shapes(pins))

# Drop the other top cells that the cell libraries brought in
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

layout.write(out)
print(f"gds: wrote {out}")
