# STAGE REPORT
# Slack by clock and corner, then the cells and the utilization of the L, then the lines that
# the stage adds ({label value} pairs). Setup counts at the slow corner, hold at both.
proc slack_summary {clock corner delay} {
    set ends [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
    set tns 0.0
    foreach end $ends {
        set tns [expr {$tns + [sta::time_sta_ui [$end slack]]}]
    }
    set worst [find_timing_paths -path_group $clock -scenes $corner -path_delay $delay \
                   -group_path_count 1 -endpoint_path_count 1]
    set wns [expr {[llength $worst] ? [sta::time_sta_ui [[lindex $worst 0] slack]] : 0.0}]
    list $wns $tns [llength $ends]
}

proc write_stage_report {name {extra {}}} {
    global build_dir core_margin
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set report [open $build_dir/reports/$name.txt w]

    puts $report [format "%-10s %-6s %-6s %10s %12s %8s" clock check corner wns_ps tns_ps failing]
    foreach clock {core_clk hclk} {
        foreach {check corner delay} {setup slow max hold slow min hold fast min} {
            lassign [slack_summary $clock $corner $delay] wns tns count
            puts $report [format "%-10s %-6s %-6s %10.1f %12.1f %8d" $clock $check $corner $wns $tns $count]
        }
    }

    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    set fill_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
            set fill_area [expr {$fill_area + $area}]
        } else {
            set cell_area [expr {$cell_area + $area}]
            if {![string match TAPCELL* [$master getName]]} {
                incr cells
            }
        }
    }
    lassign [outline] width height notch_x notch_y
    set m $core_margin
    set core_area [expr {($width - 2 * $m) * ($height - 2 * $m) - ($width - $notch_x) * $notch_y}]
    puts $report ""
    puts $report [format "%-22s %12d" "logic cells" $cells]
    puts $report [format "%-22s %12.1f um2" "cell area" $cell_area]
    puts $report [format "%-22s %12.1f um2" "filler area" $fill_area]
    puts $report [format "%-22s %12.1f um2" "macro area" $macro_area]
    puts $report [format "%-22s %12.3f" "utilization" [expr {($cell_area + $macro_area) / $core_area}]]
    foreach {label value} $extra {
        puts $report [format "%-22s %12s" $label $value]
    }
    close $report
}

# PORT REGISTER SKEW
# The largest distance, in ps over both corners, between a port register's clock arrival and
# the mean arrival at all registers of its clock. Arrivals come from the same helper that
# places the port budgets, midway between early and late.
proc port_register_skew {clock} {
    set inputs [lmap port [get_ports {row* m_axis_tready h* scan_in*}] { get_full_name $port }]
    set inputs [lsearch -all -inline -not -regexp $inputs {^(hclk|hresetn)$}]
    set registers {}
    foreach pin [get_fanout -from [get_ports $inputs] -endpoints_only] {
        dict set registers [file dirname [get_full_name $pin]] 1
    }
    foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        dict set registers [file dirname $name] 1
    }
    set worst 0.0
    dict for {corner pins} [::clock_arrival::sinks $clock] {
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        dict for {pin time} $pins {
            if {[dict exists $registers [file dirname [get_full_name $pin]]]} {
                set worst [expr {max($worst, abs($time - $mean))}]
            }
        }
    }
    return $worst
}
