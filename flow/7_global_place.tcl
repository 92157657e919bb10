source flow/platform.tcl
read_stage 6_scan_stitch

# TIMING-DRIVEN PLACEMENT
# A fresh run with the chains stitched, the pins fixed and the wires of the slow corner.
global_placement -timing_driven -routability_driven -density $place_density

write_stage 7_global_place
