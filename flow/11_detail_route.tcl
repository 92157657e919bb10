set ::clock_tree_built 1
source flow/platform.tcl
source flow/report.tcl
read_stage 10_global_route {slow fast}
set_propagated_clock [all_clocks]

# DETAILED ROUTE
# The router keeps to the layers of the global routes, M2-M7, with M1 only for pin access.
set violations_file $build_dir/reports/11_route_drc.rpt
detailed_route -output_drc $violations_file -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]

# REPORTS
# The database and its DEF are written before extraction, which drops the router's patches.
write_stage 11_detail_route
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set extra [list "router violations" $violations]
foreach clock {core_clk hclk} {
    lappend extra "$clock port skew" [format "%.1f ps" [port_register_skew $clock]]
}
write_stage_report 11_detail_route $extra
