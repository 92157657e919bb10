set ::clock_tree_built 1
source flow/platform.tcl
source flow/report.tcl
read_stage 11_detail_route {slow fast}
set_propagated_clock [all_clocks]

# FILL
# Every row is filled, so that each n-well runs unbroken to its taps.
filler_placement $filler_cells
global_connect
check_placement -verbose

# FINAL CHECK
set violations_file $build_dir/reports/12_route_drc.rpt
detailed_route -check_only -output_drc $violations_file
set violations [drt::detailed_route_num_drvs]

# RESULTS
# The database and its DEF are written before extraction, which drops the router's patches.
# The DEF is where the ECO stage starts, and what sign-off compares the ECO with.
write_stage 12_fill
write_def $build_dir/routed.def

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set extra [list "router violations" $violations]
foreach clock {core_clk hclk} {
    lappend extra "$clock port skew" [format "%.1f ps" [port_register_skew $clock]]
}
write_stage_report 12_fill $extra
