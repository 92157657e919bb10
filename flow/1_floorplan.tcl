source flow/platform.tcl

read_views 1
read_verilog $build_dir/synth.v
link_design ilf
read_sdc constraints/ilf.sdc
router_settings

# The reset synchronizers' test bypass gates stay as synthesized, so that repair folds
# the raw resets into no other logic.
set_dont_touch [get_cells *.u_test_bypass]

# AREAS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The L is the bounding box less the notch, and the cells and macros fill the target share of it.
proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set m $core_margin
proc core_l_area {width height notch_x notch_y} {
    set m $::core_margin
    expr {($width - 2 * $m) * ($height - 2 * $m) - ($width - $notch_x) * $notch_y}
}
proc outline_for {width height} {
    global notch_width_share notch_height_share row_height site_width
    set height [snap $height [expr {2 * $row_height}]]
    set width [snap $width [expr {10 * $site_width}]]
    set notch_x [snap [expr {(1.0 - $notch_width_share) * $width}] [expr {10 * $site_width}]]
    set notch_y [snap [expr {$notch_height_share * $height}] [expr {2 * $row_height}]]
    list $width $height $notch_x $notch_y
}
if {[llength $frozen_outline] == 2} {
    lassign [outline_for {*}$frozen_outline] width height notch_x notch_y
} else {
    # Grow from the estimate until the core, margins taken off, holds the cells at the target share.
    set l_area [expr {($cell_area + $macro_area) / $target_utilization}]
    set height [expr {sqrt($l_area / ($box_aspect * $l_share))}]
    lassign [outline_for [expr {$box_aspect * $height}] $height] width height notch_x notch_y
    while {[core_l_area $width $height $notch_x $notch_y] < $l_area} {
        set height [expr {$height + 2 * $row_height}]
        lassign [outline_for [expr {$box_aspect * $height}] $height] width height notch_x notch_y
    }
}

set die [list 0 0 $notch_x 0 $notch_x $notch_y $width $notch_y $width $height 0 $height]
set core [list $m $m [expr {$notch_x - $m}] $m [expr {$notch_x - $m}] [expr {$notch_y + $m}] \
              [expr {$width - $m}] [expr {$notch_y + $m}] [expr {$width - $m}] [expr {$height - $m}] $m [expr {$height - $m}]]
initialize_floorplan -die_area $die -core_area $core -site $site
source $platform/openRoad/make_tracks.tcl

set core_l_area [core_l_area $width $height $notch_x $notch_y]
set report [open $build_dir/reports/1_floorplan.txt w]
puts $report [format "cell area          %10.1f um2" $cell_area]
puts $report [format "macro area         %10.1f um2" $macro_area]
puts $report [format "bounding box       %6.3f x %6.3f um" $width $height]
puts $report [format "notch corner       %6.3f , %6.3f um" $notch_x $notch_y]
puts $report [format "core area (L)      %10.1f um2" $core_l_area]
puts $report [format "utilization        %10.3f" [expr {($cell_area + $macro_area) / $core_l_area}]]
close $report

write_stage 1_floorplan
