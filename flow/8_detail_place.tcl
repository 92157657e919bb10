source flow/platform.tcl
read_stage 7_global_place

estimate_parasitics -placement

# ELECTRICAL REPAIR
# Every switching port gets its own buffer, and high-fanout nets such as scan_en their trees.
buffer_ports
repair_design
detailed_placement

# SETUP REPAIR
# Slow corner with the derates of the constraints. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build_dir/reports/8_detail_place.txt w]
puts $report [format "%-10s %10s %12s %10s" clock wns_ps tns_ps failing]
foreach clock {core_clk hclk} {
    set ends [find_timing_paths -path_group $clock -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
        set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
    }
    set worst [find_timing_paths -path_group $clock -group_path_count 1 -endpoint_path_count 1]
    set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
    puts $report [format "%-10s %10.1f %12.1f %10d" $clock $wns $tns [llength $ends]]
}

set cell_area 0.0
set macro_area 0.0
set counts [dict create RVT 0 LVT 0 SLVT 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    switch -glob [$master getName] {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L { dict incr counts LVT }
        *_ASAP7_75t_R { dict incr counts RVT }
    }
}
lassign [outline] width height notch_x notch_y
set m $core_margin
set core_area [expr {($width - 2 * $m) * ($height - 2 * $m) - ($width - $notch_x) * $notch_y}]
set cells [tcl::mathop::+ {*}[dict values $counts]]
puts $report ""
puts $report [format "logic cells        %8d" $cells]
puts $report [format "cell area          %10.1f um2" $cell_area]
puts $report [format "macro area         %10.1f um2" $macro_area]
puts $report [format "core area (L)      %10.1f um2" $core_area]
puts $report [format "utilization        %10.3f" [expr {($cell_area + $macro_area) / $core_area}]]
dict for {flavour count} $counts {
    puts $report [format "%-6s cells        %8d  %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# The scan enable reaches every scan flop through its own buffer tree.
set scan_buffers 0
set widest 0
set nets [list [$block findNet scan_en]]
while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "" && [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            incr scan_buffers
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts $report [format "scan_en tree       %8d buffers, fanout at most %d" $scan_buffers $widest]
close $report
report_design_area

write_stage 8_detail_place
write_def $build_dir/placed.def
