# SETTINGS OF ILF
# Pins, grid, margins, regions and repair are those of ilf.
source [file join [file dirname [info script]] settings.tcl]

# FLOORPLAN
# Bounding box {width height} fixed at the 8-lane RTL freeze, grown from the synthesized
# cell area (82,680 cells, 14,312.0 um2) with the L, aspect and starting utilization of ilf.
set frozen_outline {280.80 233.82}

# SPARE CELLS
# The 8-lane layout keeps its signed-off form without spares.
set spare_cells 0
