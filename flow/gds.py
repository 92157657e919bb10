import re
import sys

import pya

FLAVOURS = ("R", "L", "SL")
MACROS = ("fakeram7_256x32", "fakeram_256x64", "fakeregfile_64x64")
# The SRAM models ship no layout. They stay empty cells, which sign-off reads as black boxes
# drawn by their LEF pins.
ALLOWED_EMPTY = re.compile(r"^fake")

# LAYOUT FROM DEF
# LEF macros become empty cells named after their FOREIGN cell, to be filled from the GDS
# files below. The LEF files are named in full, since the technology's own paths count from
# the folder of the DEF.
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [f"{platform}/lef/asap7_tech_1x_201209.lef"] \
    + [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in FLAVOURS] \
    + [f"{platform}/lef/{macro}.lef" for macro in MACROS]
config.macro_resolution_mode = 2
# The soft blockages in the SRAM pin channels are placement hints, not layout.
config.produce_placement_blockages = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# The libraries bring all their cells, and those that the design does not use are pruned.
for flavour in FLAVOURS:
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{flavour}_220121a.gds")
for cell in layout.top_cells():
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# CHECKS
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.is_empty() and not ALLOWED_EMPTY.match(cell.name)]
if missing:
    print(f"cells without layout: {' '.join(sorted(missing))}")
    sys.exit(1)
if len(layout.top_cells()) != 1:
    print(f"the layout has {len(layout.top_cells())} top cells")
    sys.exit(1)

layout.write(out)
print(f"wrote {out}: top cell {top.name}, {layout.cells()} cells")
