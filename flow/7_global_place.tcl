source flow/platform.tcl
read_stage 6_scan_stitch

# TIMING-DRIVEN PLACEMENT
# With the chains stitched, the pins fixed and the wires of the slow corner. It goes on from
# the places that the regions gave, so that the units stay where the plan puts them.
global_placement -incremental -timing_driven -routability_driven -density $place_density

write_stage 7_global_place
