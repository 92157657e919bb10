# Spare-cell clusters for metal-only changes after tape-out. They are made after the first
# placement and before the chains are cut, so that the spare flops are stitched like every
# other flop, and are fixed in place so that the timing-driven placement works around them.

if {!$spare_cells} return

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
lassign [outline] width height notch_x notch_y
set m $core_margin

# OBSTACLES
# Macros with their pin channels, and the soft blockages in front of the SRAM pins
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set b [$inst getBBox]
    lappend obstacles [list [expr {double([$b xMin]) / $dbu - $macro_channel}] [expr {double([$b yMin]) / $dbu - $macro_halo}] \
                           [expr {double([$b xMax]) / $dbu + $macro_channel}] [expr {double([$b yMax]) / $dbu + $macro_halo}]]
}
foreach blockage [$block getBlockages] {
    set b [$blockage getBBox]
    lappend obstacles [list [expr {double([$b xMin]) / $dbu}] [expr {double([$b yMin]) / $dbu}] \
                           [expr {double([$b xMax]) / $dbu}] [expr {double([$b yMax]) / $dbu}]]
}

proc free_box {x0 y0 x1 y1} {
    global obstacles width height notch_x notch_y m
    if {$x0 < $m + 1.0 || $y0 < $m + 1.0 || $x1 > $width - $m - 1.0 || $y1 > $height - $m - 1.0} { return 0 }
    if {$x1 > $notch_x - $m - 1.0 && $y0 < $notch_y + $m + 1.0} { return 0 }
    foreach box $obstacles {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 0 }
    }
    return 1
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}
}

# CLUSTER CONTENTS
# {kind count} in the order in which the cells stand in the row
set cluster_width 0.0
foreach {kind count} $spare_kinds {
    set master [$db findMaster ${kind}_ASAP7_75t_R]
    if {$master eq "NULL"} {
        error "no spare master $kind"
    }
    set cluster_width [expr {$cluster_width + $count * double([$master getWidth]) / $dbu}]
}

# GRID
# A coarse grid over the whole standard-cell area, and a fine one over the register unit's
# hclk region and the regions of the scheduler and the row counters.
set control_boxes [list $ahb_box $scheduler_box $counter_box]
set sites {}
set row_height_um $row_height
for {set y [expr {$m + $spare_pitch / 2}]} {$y < $height - $m} {set y [expr {$y + $spare_pitch}]} {
    for {set x [expr {$m + $spare_pitch / 2}]} {$x < $width - $m} {set x [expr {$x + $spare_pitch}]} {
        set in_control 0
        foreach box $control_boxes {
            if {[inside $x $y $box]} { set in_control 1 }
        }
        if {!$in_control} {
            lappend sites [list $x $y]
        }
    }
}
foreach box $control_boxes {
    lassign $box x0 y0 x1 y1
    set step_x [expr {max($spare_pitch_control, $cluster_width + 1.0)}]
    for {set y [expr {$y0 + $spare_pitch_control / 2}]} {$y < $y1} {set y [expr {$y + $spare_pitch_control}]} {
        for {set x [expr {$x0 + 0.5}]} {$x + $cluster_width < $x1} {set x [expr {$x + $step_x}]} {
            lappend sites [list $x $y]
        }
    }
}

# CLUSTERS
# Each cluster is one row of cells from the grid point eastwards. Spare gates take their
# inputs from the cluster's tie cells and leave their outputs open, and the spare flops take
# the clock of their area and the scan enable, with D tied low.
set hclk_net [[$block findBTerm hclk] getNet]
set core_clock_net [[$block findBTerm core_clk] getNet]
set scan_enable [$block findNet scan_en]
set site_um $site_width
set clusters 0
set cluster_report {}
set kind_count [dict create]
set spare_area 0.0
foreach site $sites {
    lassign $site x y
    set y [expr {$m + floor(($y - $m) / $row_height_um) * $row_height_um}]
    set x [expr {$m + floor(($x - $m) / $site_um) * $site_um}]
    if {![free_box [expr {$x - 0.5}] [expr {$y - 0.5}] [expr {$x + $cluster_width + 0.5}] [expr {$y + $row_height_um + 0.5}]]} continue
    set clock_net $core_clock_net
    set area_name core_clk
    if {[inside $x $y $ahb_box]} {
        set clock_net $hclk_net
        set area_name hclk
    }
    set prefix [format "%s%03d" $spare_prefix $clusters]
    set row [expr {int(round(($y - $m) / $row_height_um))}]
    set orient [expr {$row % 2 ? "MX" : "R0"}]

    set low [odb::dbNet_create $block ${prefix}_tie_low]
    set high [odb::dbNet_create $block ${prefix}_tie_high]
    set cursor $x
    foreach {kind count} $spare_kinds {
        set master [$db findMaster ${kind}_ASAP7_75t_R]
        for {set n 0} {$n < $count} {incr n} {
            set inst [odb::dbInst_create $block $master [string tolower ${prefix}_${kind}_$n]]
            $inst setOrient $orient
            $inst setLocation [expr {round($cursor * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus PLACED
            set cursor [expr {$cursor + double([$master getWidth]) / $dbu}]
            set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            dict incr kind_count $kind
            switch -glob $kind {
                TIELO* { [$inst findITerm L] connect $low }
                TIEHI* { [$inst findITerm H] connect $high }
                SDFH* {
                    [$inst findITerm CLK] connect $clock_net
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm D] connect $low
                }
                default {
                    foreach iterm [$inst getITerms] {
                        if {[$iterm isInputSignal]} {
                            $iterm connect [expr {[string match *OI22* $kind] || [string match XOR* $kind] ? $high : $low}]
                        }
                    }
                }
            }
            if {![string match SDFH* $kind]} {
                $inst setDoNotTouch 1
            }
        }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    lappend cluster_report [format "%-12s %-9s %8.2f %8.2f" $prefix $area_name $x $y]
    incr clusters
}
global_connect

# Legalize the clusters among the placed cells, then hold them there.
detailed_placement
foreach inst [$block getInsts] {
    if {[string first $spare_prefix [$inst getName]] == 0} {
        $inst setPlacementStatus FIRM
    }
}

set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string first $spare_prefix [$inst getName]] == 0} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set file [open $build_dir/reports/spares.txt w]
puts $file [format "clusters            %d (cluster width %.3f um)" $clusters $cluster_width]
dict for {kind count} $kind_count {
    puts $file [format "spare %-16s %d" $kind $count]
}
puts $file [format "spare area          %.1f um2 (%.2f%% of the other standard cells, %.1f um2)" \
                $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts $file [format "%-12s %-9s %8s %8s" cluster clock x y]
puts $file [join $cluster_report \n]
close $file
