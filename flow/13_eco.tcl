set ::clock_tree_built 1
source flow/platform.tcl
source flow/report.tcl
read_stage 12_fill {slow fast}
set_propagated_clock [all_clocks]
unset_dont_use $hold_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Sign-off's own SPEF files serve where a run left them (ECO_SPEF_DIR, its parasitics
# folder), otherwise the routed wires are extracted here.
if {[info exists ::env(ECO_SPEF_DIR)]} {
    foreach {corner name} {slow SS fast FF} {
        read_spef -corner $corner $::env(ECO_SPEF_DIR)/$name.spef
    }
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}

# PLACEMENT BEFORE THE EDITS
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# EDITS
# Hold is repaired to a wider margin than before routing, because sign-off's extraction
# found single row inputs a few ps short at the fast corner. Setup repair keeps the logic
# and pin order, so that the netlist differs from the routed one in sizes and buffers only.
global_route -start_incremental

# SRAM CLOCK TRUNKS
# Repair leaves clock nets alone, yet a trunk that feeds the clock buffers of a column of
# SRAMs can end over the 320 ps slew limit once extracted. A stronger buffer does not reach
# the far end of the column, and another buffer level or a moved trunk would shift the SRAM
# clocks against their registers. Such a trunk gets a copy beside it, on the same input,
# which takes the loads of one half of the column, so the tree keeps its depth.
set trunk_slew_limit [expr {320.0 * (1.0 - $eco_slew_margin / 100.0)}]
foreach trunk [get_cells -quiet sram_clock_trunk*] {
    set trunk_name [get_full_name $trunk]
    set inst [$block findInst $trunk_name]
    set net [[$inst findITerm Y] getNet]
    set loads [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"]
    set worst 0.0
    foreach pin $loads {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst <= $trunk_slew_limit} continue

    set placed {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend placed [list $iterm {*}[[$iterm getInst] getLocation]]
    }
    set xs [lmap load $placed { lindex $load 1 }]
    set ys [lmap load $placed { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set placed [lsort -integer -index $axis $placed]
    set moved [lrange $placed [expr {[llength $placed] / 2}] end]
    puts "trunk $trunk_name: [format %.1f $worst] ps at its [llength $placed] loads, [llength $moved] to a copy"

    set copy [odb::dbInst_create $block [$inst getMaster] ${trunk_name}_copy]
    set copy_net [odb::dbNet_create $block [$net getName]_copy]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach load $moved {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# test_mode is held by case analysis, so repair leaves its net alone, yet sign-off reads
# its slew in both modes: 30 clock-gate test pins were up to 0.45 ns against 0.32. The case
# is lifted for the electrical repair only.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $eco_hold_margin

# RESET PORT BUFFERS
# The reset inputs also feed the dont-touch test bypass of their synchronizers, so the port
# buffering before placement skips them and leaves them to repair, which on some outlines
# keeps a load on the port's own wire. Sign-off wants a buffer first, so a reset input with
# any load but a buffer gets one buffer next to its pin, in front of all its loads.
set port_buffer_cell BUFx4_ASAP7_75t_R
foreach port {core_rst_n hresetn} {
    set bterm [$block findBTerm $port]
    set loads [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set logic [lmap iterm $loads { expr {[string match BUF* [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm} }]
    if {![llength $logic]} continue
    set pins [lmap iterm $loads { get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
                                      -filter "name == [[$iterm getMTerm] getName]" }]
    lassign [$bterm getFirstPinLocation] found x y
    unset_dont_touch [get_cells *.u_test_bypass]
    insert_buffer -buffer_cell $port_buffer_cell -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 2.0}]] \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
    set_dont_touch [get_cells *.u_test_bypass]
}
detailed_placement

# TOUCHED NETS
# Nets on a new, moved or resized cell lose their wires and are routed again.
set touched [dict create]
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ROUTE AND FILL
set violations_file $build_dir/reports/13_eco_drc.rpt
detailed_route -output_drc $violations_file -droute_end_iter 64 -verbose 1
set violations [drt::detailed_route_num_drvs]
filler_placement $filler_cells
global_connect
check_placement -verbose

# RESULTS
write_stage 13_eco
write_db $build_dir/final.odb
write_def $build_dir/final.def

# REPORTS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set extra [list "touched nets" [dict size $touched] "router violations" $violations]
foreach clock {core_clk hclk} {
    lappend extra "$clock port skew" [format "%.1f ps" [port_register_skew $clock]]
}
write_stage_report 13_eco $extra
