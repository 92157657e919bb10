#!/usr/bin/env tclsh

if {[llength $argv] != 4} {
    puts stderr "usage: check_floorplan.tcl SETTINGS PLACED_DEF SCAN_CHAINS FLOORPLAN_REPORT"
    exit 2
}
lassign $argv settings_file def_file chains_file floorplan_file
foreach file $argv {
    if {![file readable $file]} {
        puts stderr "check_floorplan: cannot read $file"
        exit 2
    }
}
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source $settings_file

set passed 0
set failed 0
proc verdict {name problems} {
    global passed failed
    if {[llength $problems]} {
        incr failed
        puts "FAIL $name: [llength $problems] problems, such as [join [lrange $problems 0 2] {; }]"
    } else {
        incr passed
        puts "PASS $name"
    }
}

# READ THE DEF
set dbu 1000.0
set die {}
set rows {}
set components [dict create]
set pins [dict create]
set supply_layers [dict create]
set connections [dict create]
set drivers [dict create]
set section ""
set channel [open $def_file r]
set record ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
        set dbu [expr {double($value)}]
    } elseif {[regexp {^\s*DIEAREA (.*);} $line -> points]} {
        foreach {x y} [regexp -all -inline {\-?\d+} $points] {
            lappend die [expr {$x / $dbu}] [expr {$y / $dbu}]
        }
    } elseif {[regexp {^\s*ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y count_x count_y step_x step_y]} {
        lappend rows [list [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {($x + $count_x * $step_x) / $dbu}]]
    } elseif {[regexp {^(COMPONENTS|PINS|SPECIALNETS|NETS) } $line -> name]} {
        set section $name
    } elseif {[regexp {^END (COMPONENTS|PINS|SPECIALNETS|NETS)} $line]} {
        set section ""
    } elseif {$section ne ""} {
        append record " " [string trim $line]
        if {![string match *\; $line]} continue
        switch $section {
            COMPONENTS {
                if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(\-?\d+)\s+(\-?\d+)\s*\)\s+(\S+)} $record -> name master x y orient]} {
                    dict set components [string map {\\ {}} $name] [list $master [expr {$x / $dbu}] [expr {$y / $dbu}] $orient]
                }
            }
            PINS {
                if {[regexp {^\s*-\s+(\S+)\s.*\+\s+USE\s+(\S+)} $record -> name use]
                        && [regexp {\+\s+DIRECTION\s+(\S+)} $record -> direction]
                        && [regexp {\+\s+LAYER\s+(\S+)} $record -> layer]
                        && [regexp {\+\s+(?:PLACED|FIXED)\s+\(\s*(\-?\d+)\s+(\-?\d+)\s*\)} $record -> x y]} {
                    dict set pins $name [list $use $layer [expr {$x / $dbu}] [expr {$y / $dbu}] $direction]
                }
            }
            SPECIALNETS {
                foreach {all layer} [regexp -all -inline {(?:ROUTED|NEW)\s+(M\d+)\s} $record] {
                    dict set supply_layers $layer 1
                }
            }
            NETS {
                if {[regexp {^\s*-\s+(\S+)} $record -> net]} {
                    foreach {all inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $record] {
                        set inst [string map {\\ {}} $inst]
                        dict set connections $inst $pin $net
                        set input_port [expr {$inst eq "PIN" && [dict exists $pins $pin] && [lindex [dict get $pins $pin] 4] eq "INPUT"}]
                        if {$input_port || $pin in {Y QN GCLK}} {
                            dict lappend drivers $net [list $inst $pin]
                        }
                    }
                }
            }
        }
        set record ""
    }
}
close $channel

# LEF SIZES
set sizes [dict create]
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_flavours {
    lappend lefs $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
foreach macro $macro_masters {
    lappend lefs $platform/lef/$macro.lef
}
foreach lef $lefs {
    set channel [open $lef r]
    set macro ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^MACRO (\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*SIZE ([\d.]+) BY ([\d.]+)} $line -> w h]} {
            dict set sizes $macro [list $w $h]
            set macro ""
        }
    }
    close $channel
}

proc box_of {name} {
    lassign [dict get $::components $name] master x y orient
    lassign [dict get $::sizes $master] w h
    if {$orient in {E W FE FW}} { lassign [list $h $w] w h }
    list $x $y [expr {$x + $w}] [expr {$y + $h}]
}

# OUTLINE
set problems {}
set xs [lsort -real -unique [lmap {x y} $die { set x }]]
set ys [lsort -real -unique [lmap {x y} $die { set y }]]
if {[llength $die] != 12 || [llength $xs] != 3 || [llength $ys] != 3} {
    lappend problems "the die is not an L of six corners: $die"
    set width [lindex $xs end]
    set height [lindex $ys end]
    set notch_x $width
    set notch_y 0
} else {
    lassign $xs - notch_x width
    lassign $ys - notch_y height
    set corners [lmap {x y} $die { list $x $y }]
    if {[list $width 0.0] in $corners || [list $width 0] in $corners} {
        lappend problems "the notch is not at the southeast corner"
    }
    if {abs($width / $height - $box_aspect) > 0.01 * $box_aspect} {
        lappend problems [format "box aspect %.3f, not %.2f" [expr {$width / $height}] $box_aspect]
    }
    if {abs(($width - $notch_x) / $width - $notch_width_share) > 0.01} {
        lappend problems [format "notch %.3f of the width, not %.2f" [expr {($width - $notch_x) / $width}] $notch_width_share]
    }
    if {abs($notch_y / $height - $notch_height_share) > 0.01} {
        lappend problems [format "notch %.3f of the height, not %.2f" [expr {$notch_y / $height}] $notch_height_share]
    }
}
if {[llength $frozen_outline] == 2} {
    lassign $frozen_outline frozen_width frozen_height
    if {abs($width - $frozen_width) > 0.01 || abs($height - $frozen_height) > 0.01} {
        lappend problems [format "box %.2f x %.2f um, not the frozen %.2f x %.2f um" \
            $width $height $frozen_width $frozen_height]
    }
}
verdict outline $problems

# STARTING UTILIZATION
set problems {}
if {abs($target_utilization - 0.60) > 1e-6} {
    lappend problems "the settings aim at $target_utilization, not 0.60"
}
set channel [open $floorplan_file r]
set report [read $channel]
close $channel
if {![regexp {utilization\s+([\d.]+)} $report -> start]} {
    lappend problems "the floorplan report gives no utilization"
} elseif {abs($start - $target_utilization) > 0.02} {
    lappend problems "the floorplan started at $start"
}
verdict start_utilization $problems

# KEEP-OUTS
# Rows and cells stay out of the notch, and cells keep the halo clear around every SRAM.
proc in_notch {x0 y0 x1 y1} {
    expr {$x1 > $::notch_x + 1e-3 && $y0 < $::notch_y - 1e-3}
}
set problems {}
foreach row $rows {
    lassign $row x0 y0 x1
    if {[in_notch $x0 $y0 $x1 [expr {$y0 + $row_height}]]} {
        lappend problems "a row at ($x0, $y0) enters the notch"
    }
}
set macros {}
dict for {name entry} $components {
    if {[lindex $entry 0] in $macro_masters} { lappend macros $name }
}
set macro_boxes [lmap name $macros { box_of $name }]
# Macros are filed in squares of 20 um, with room for the widest cell, so that each cell
# meets only those near it.
set square 20.0
set reach [expr {$macro_halo + 2.0}]
set near [dict create]
foreach box $macro_boxes macro $macros {
    lassign $box a0 b0 a1 b1
    for {set i [expr {int(($a0 - $reach) / $square)}]} {$i <= int(($a1 + $reach) / $square)} {incr i} {
        for {set j [expr {int(($b0 - $reach) / $square)}]} {$j <= int(($b1 + $reach) / $square)} {incr j} {
            dict lappend near $i,$j [list $macro {*}$box]
        }
    }
}
dict for {name entry} $components {
    set master [lindex $entry 0]
    if {$master in $macro_masters || ![dict exists $sizes $master]} continue
    lassign [box_of $name] x0 y0 x1 y1
    if {[in_notch $x0 $y0 $x1 $y1] || $x0 < -1e-3 || $y0 < -1e-3 || $x1 > $width + 1e-3 || $y1 > $height + 1e-3} {
        lappend problems "$name lies outside the L"
        continue
    }
    set halo [expr {[string match TAPCELL* $master] ? 0 : $macro_halo - 1e-3}]
    set key [expr {int($x0 / $square)}],[expr {int($y0 / $square)}]
    if {![dict exists $near $key]} continue
    foreach entry [dict get $near $key] {
        lassign $entry macro a0 b0 a1 b1
        if {$x0 < $a1 + $halo && $a0 - $halo < $x1 && $y0 < $b1 + $halo && $b0 - $halo < $y1} {
            lappend problems "$name lies in the halo of $macro"
        }
    }
}
verdict keepouts $problems

# MACROS
# Pins face the pipeline: east (FN) for the luma store, left context and strip delay, west
# (N) for the chroma and deblocked-above stores. Each group stays in its part of the L.
set problems {}
set groups {
    g_luma FN west_leg 20
    g_chroma N upper_east 10
    g_above N upper_east 5
    u_left_context FN northwest 5
    u_strip_delay FN upper_arm 3
}
set seen 0
foreach {pattern orient region count} $groups {
    set members [lsearch -all -inline $macros *$pattern*]
    incr seen [llength $members]
    if {[llength $members] != $count} {
        lappend problems "[llength $members] macros match $pattern, not $count"
    }
    foreach name $members {
        lassign [box_of $name] x0 y0 x1 y1
        if {[lindex [dict get $components $name] 3] ne $orient} {
            lappend problems "$name is [lindex [dict get $components $name] 3], not $orient"
        }
        set inside [switch $region {
            west_leg { expr {$x1 <= $notch_x && $y1 <= $notch_y} }
            upper_east { expr {$y0 >= $notch_y && $x0 >= $width / 2.0} }
            northwest { expr {$x1 <= $width / 2.0 && $y0 >= $height / 2.0} }
            upper_arm { expr {$y0 >= $notch_y} }
        }]
        if {!$inside} {
            lappend problems "$name lies outside the $region"
        }
    }
}
if {$seen != [llength $macros]} {
    lappend problems "[expr {[llength $macros] - $seen}] macros belong to no group"
}
foreach box $macro_boxes name $macros {
    lassign $box x0 y0 x1 y1
    foreach other $macro_boxes other_name $macros {
        lassign $other a0 b0 a1 b1
        if {$name ne $other_name && $x0 < $a1 - 1e-3 && $a0 < $x1 - 1e-3 && $y0 < $b1 - 1e-3 && $b0 < $y1 - 1e-3} {
            lappend problems "$name overlaps $other_name"
        }
    }
}
verdict macros $problems

# PIN SIDES AND ORDER
proc edge_of {x y} {
    global width height notch_x notch_y
    if {$x < 0.2} { return west }
    if {$x > $width - 0.2} { return east }
    if {$y < 0.2} { return south }
    if {$y > $height - 0.2} { return north }
    if {abs($y - $notch_y) < 0.3 && $x > $notch_x} { return notch }
    return inside
}
proc bit_of {name} {
    if {[regexp {\[(\d+)\]$} $name -> bit]} { return $bit }
    return -1
}
set problems {}
set row_pins [dict create]
dict for {name entry} $pins {
    lassign $entry use layer x y
    if {$use in {POWER GROUND}} continue
    set edge [edge_of $x $y]
    if {[regexp {^row(\d)_(valid|data|ready)} $name -> row kind]} {
        set wanted [expr {$row < 4 ? "west" : "north"}]
        set along [expr {$row < 4 ? $y : $x}]
        set rank [switch $kind { valid { expr -1 } data { bit_of $name } ready { expr 272 } }]
        dict lappend row_pins $row [list $rank $along $name]
    } elseif {[string match m_axis_* $name]} {
        set wanted notch
    } elseif {[string match ref_progress* $name]} {
        set wanted east
        if {$y < $notch_y} { lappend problems "$name lies beside the notch" }
    } else {
        set wanted south
        if {$x > $notch_x} { lappend problems "$name lies beside the notch" }
    }
    if {$edge ne $wanted} {
        lappend problems "$name is on the $edge edge, not $wanted"
    }
}
for {set row 0} {$row < 8} {incr row} {
    if {![dict exists $row_pins $row] || [llength [dict get $row_pins $row]] != 274} {
        lappend problems "row $row has [expr {[dict exists $row_pins $row] ? [llength [dict get $row_pins $row]] : 0}] pins, not 274"
        continue
    }
    set ranked [lsort -integer -index 0 [dict get $row_pins $row]]
    set positions [lmap entry $ranked { lindex $entry 1 }]
    if {$positions ne [lsort -real $positions]} {
        lappend problems "the pins of row $row are out of order"
    }
    set span($row) [list [lindex $positions 0] [lindex $positions end]]
}
foreach {lower upper} {0 1 1 2 2 3 4 5 5 6 6 7} {
    if {[info exists span($lower)] && [info exists span($upper)] && [lindex $span($lower) 1] >= [lindex $span($upper) 0]} {
        lappend problems "row $lower does not come before row $upper"
    }
}
verdict pins $problems

# LAYERS
# Signals on M1 to M7, supplies on M8 and M9 with the block's supply pins on M9.
proc level {layer} {
    if {[regexp {^M(\d+)$} $layer -> level]} { return $level }
    return 99
}
set problems {}
dict for {name entry} $pins {
    lassign $entry use layer
    if {$use in {POWER GROUND}} {
        if {$layer ne "M9"} { lappend problems "supply pin $name on $layer" }
    } elseif {[level $layer] > 7} {
        lappend problems "signal pin $name on $layer"
    }
}
foreach layer {M8 M9} {
    if {![dict exists $supply_layers $layer]} {
        lappend problems "no supply straps on $layer"
    }
}
foreach setting {signal_layers clock_layers} {
    if {[level [lindex [split [set $setting] -] end]] > 7} {
        lappend problems "$setting reaches above M7"
    }
}
foreach setting {pin_layer_vertical_edges pin_layer_horizontal_edges} {
    if {[level [set $setting]] > 7} {
        lappend problems "$setting is above M7"
    }
}
verdict layers $problems

# SCAN CHAINS
# Sixteen chains, 15 on core_clk and the last on hclk, each from scan_in[k] through its
# flops' QN and SI pins to scan_out[k], through buffers where repair put them.
proc through_buffers {net} {
    set seen {}
    set inverted 0
    while {[dict exists $::drivers $net]} {
        lassign [lindex [dict get $::drivers $net] 0] inst pin
        if {$inst eq "PIN"} { return [list PIN $pin $inverted] }
        set master [lindex [dict get $::components $inst] 0]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master] || $inst in $seen} { return [list $inst $pin $inverted] }
        set inverted [expr {$inverted ^ [regexp {INV} $master]}]
        lappend seen $inst
        set net [dict get $::connections $inst A]
    }
    return {}
}
set problems {}
set chains [dict create]
set channel [open $chains_file r]
while {[gets $channel line] >= 0} {
    if {[llength $line] != 4} continue
    lassign $line chain position clock inst
    dict lappend chains $chain [list $position $clock $inst]
}
close $channel
set expected {}
for {set chain 0} {$chain < $core_chains + $ahb_chains} {incr chain} {
    lappend expected $chain
}
if {[lsort -integer [dict keys $chains]] ne $expected || [llength $expected] != 16} {
    lappend problems "chains [lsort -integer [dict keys $chains]], not 0 to 15"
}
set listed [dict create]
dict for {chain flops} $chains {
    set flops [lsort -integer -index 0 $flops]
    set clocks [lsort -unique [lmap flop $flops { lindex $flop 1 }]]
    set wanted [expr {$chain < $core_chains ? "core_clk" : "hclk"}]
    if {$clocks ne $wanted} {
        lappend problems "chain $chain runs on $clocks, not $wanted"
    }
    set previous [list PIN "scan_in\[$chain\]" 0]
    foreach flop $flops {
        set inst [lindex $flop 2]
        dict set listed $inst 1
        if {![dict exists $components $inst] || ![string match SDFH* [lindex [dict get $components $inst] 0]]} {
            lappend problems "$inst of chain $chain is no scan flop in the layout"
            set previous {}
            continue
        }
        if {![dict exists $connections $inst SI] || [through_buffers [dict get $connections $inst SI]] ne $previous} {
            lappend problems "$inst of chain $chain does not shift from [join [lrange $previous 0 1] /]"
        }
        set previous [list $inst QN 0]
    }
    set out_net ""
    if {[dict exists $connections PIN "scan_out\[$chain\]"]} {
        set out_net [dict get $connections PIN "scan_out\[$chain\]"]
    }
    if {$out_net eq "" || [through_buffers $out_net] ne $previous} {
        lappend problems "scan_out\[$chain\] is not driven by the end of chain $chain"
    }
}
dict for {name entry} $components {
    if {[string match SDFH* [lindex $entry 0]] && ![dict exists $listed $name]} {
        lappend problems "$name is in no chain"
    }
}
verdict scan_chains $problems

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
