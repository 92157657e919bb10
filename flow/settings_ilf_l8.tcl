# SETTINGS OF ILF
# Pins, grid, margins, regions and repair are those of ilf.
source [file join [file dirname [info script]] settings.tcl]

# FLOORPLAN
# Empty until the 8-lane RTL is frozen, so that the outline grows from the synthesized cell area
# with the same L, aspect and starting utilization as ilf.
set frozen_outline {}
