set ::clock_tree_built 1
source flow/platform.tcl

# Setup and hold of the paths through the cells of the change, with parasitics extracted
# from the changed layout, at the slow and the fast corner.
read_stage final {slow fast}
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# OUTPUT PINS OF THE USED SPARE GATES
# Every path of the new logic passes one, the paths into the two new registers included. The
# scan paths out of the spare flops are left out, because the change does not touch them.
set pins {}
set file [open $build_dir/reports/eco_change.txt]
foreach line [split [read $file] \n] {
    if {[regexp {^\s+\S+\s+\S+\s+(spare_\S+)\s} $line -> spare]} {
        if {[llength [get_pins -quiet $spare/Y]]} {
            lappend pins [get_pins $spare/Y]
        }
    }
}
close $file
if {[llength $pins] == 0} {
    error "no cells of the change in $build_dir/reports/eco_change.txt"
}

set report [open $build_dir/reports/eco_timing.txt w]
puts $report [format "%-7s %-6s %10s  %s" check corner slack_ps endpoint]
foreach {check corner delay} {setup slow max hold slow min hold fast min} {
    set paths [find_timing_paths -through $pins -scenes $corner -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} {
        error "no $check path through the cells of the change at $corner"
    }
    set path [lindex $paths 0]
    puts $report [format "%-7s %-6s %10.1f  %s" $check $corner [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
}
close $report
foreach {delay corner} {max slow min fast} {
    report_checks -through $pins -path_delay $delay -scenes $corner -format full_clock_expanded
}
