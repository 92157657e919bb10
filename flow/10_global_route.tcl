set ::clock_tree_built 1
source flow/platform.tcl
source flow/report.tcl
read_stage 9_cts {slow fast}
set_propagated_clock [all_clocks]
unset_dont_use $hold_cells

# GLOBAL ROUTE
# Signals keep to M2-M7 and clocks to M4-M7, so that M8 and M9 carry only the supply straps.
# The router writes its congestion report only where gcells overflow.
set congestion $build_dir/reports/10_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose

# REPAIR ON THE ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement -verbose

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check should find nothing. It runs
# anyway, so that a platform with rules gets its repair here.
set antennas [check_antennas -report_file $build_dir/reports/10_antennas.txt]
if {$antennas > 0} {
    repair_antennas
    set antennas [check_antennas -report_file $build_dir/reports/10_antennas.txt]
}

# REPORTS
set overflow 0
if {[file exists $congestion]} {
    set file [open $congestion]
    set overflow [regexp -all -line {^violation type} [read $file]]
    close $file
}
estimate_parasitics -global_routing
set extra [list "overflowing gcells" $overflow "antenna violations" $antennas]
foreach clock {core_clk hclk} {
    lappend extra "$clock port skew" [format "%.1f ps" [port_register_skew $clock]]
}
write_stage_report 10_global_route $extra

write_stage 10_global_route
if {$overflow > 0} {
    error "global routing leaves $overflow gcells over capacity, see $congestion"
}
