#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: port_order.tcl FINAL_DEF OUT_RST"
    exit 2
}
lassign $argv def_file out_file
if {![file readable $def_file]} {
    puts stderr "port_order: cannot read $def_file"
    exit 2
}

proc fail {message} {
    puts stderr "port_order: FAIL: $message"
    exit 1
}

# GROUPS
# Signal pins are grouped by name, supply pins by their use. A pin takes the first group
# that matches it.
set groups {
    west {
        title "Row ports 0 to 3, west edge"
        edge west
        names {^row[0-3]_(valid|ready|data\[\d+\])$}
    }
    north {
        title "Row ports 4 to 7, north edge"
        edge north
        names {^row[4-7]_(valid|ready|data\[\d+\])$}
    }
    stream {
        title "Output stream, north-facing edge of the notch"
        edge notch
        names {^m_axis_t(data|keep|user)\[\d+\]$|^m_axis_t(last|valid|ready)$}
    }
    counters {
        title "Row counters, east edge of the upper arm"
        edge east
        names {^ref_progress[0-7]\[\d+\]$}
    }
    south {
        title "AHB-Lite, interrupt, scan, clocks and resets, south edge of the west leg"
        edge south
        names {^(hsel|hwrite|hready|hreadyout|hresp|irq|hclk|hresetn|core_clk|core_rst_n|scan_en|test_mode)$|^(haddr|htrans|hsize|hwdata|hrdata|scan_in|scan_out)\[\d+\]$}
    }
    supplies {
        title "Supplies"
        edge none
        uses {POWER GROUND}
    }
}

# Pins on the notch stand 0.1 um inside it, because a pin touching the notch is a router
# short. A pin counts as on an edge when its nearest side is within this reach.
set edge_reach 0.25

# READ THE DEF
set dbu 0
set die {}
set declared -1
set pins [dict create]
set channel [open $def_file r]
set in_pins 0
set record ""
while {[gets $channel line] >= 0} {
    if {!$in_pins} {
        if {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $line -> value]} {
            set dbu [expr {double($value)}]
        } elseif {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
            set die [regexp -all -inline {\-?\d+} $points]
        } elseif {[regexp {^PINS\s+(\d+)\s*;} $line -> declared]} {
            set in_pins 1
        }
        continue
    }
    if {[regexp {^END PINS} $line]} break
    append record " " [string trim $line]
    if {![string match *\; [string trim $line]]} continue
    set tokens [regexp -all -inline {\S+} [string map {( " ( " ) " ) "} $record]]
    set record ""
    if {[lindex $tokens 0] ne "-"} continue
    set name [string map {\\ {}} [lindex $tokens 1]]
    set direction INPUT
    set use SIGNAL
    set ports {}
    set shapes {}
    set count [llength $tokens]
    for {set i 2} {$i < $count} {incr i} {
        switch -- [lindex $tokens $i] {
            DIRECTION { set direction [lindex $tokens [incr i]] }
            USE { set use [lindex $tokens [incr i]] }
            PORT {
                if {[llength $shapes]} {
                    lappend ports [list $shapes {}]
                    set shapes {}
                }
            }
            LAYER {
                set layer [lindex $tokens [incr i]]
                set numbers {}
                while {[llength $numbers] < 4 && $i < $count - 1} {
                    set token [lindex $tokens [incr i]]
                    if {[string is integer -strict $token] && [lindex $tokens [expr {$i - 1}]] ni {MASK SPACING DESIGNRULEWIDTH}} {
                        lappend numbers $token
                    }
                }
                lappend shapes [list $layer {*}$numbers]
            }
            FIXED - PLACED - COVER {
                lassign [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]] x y close orient
                lappend ports [list $shapes [list $x $y $orient]]
                set shapes {}
                incr i 5
            }
        }
    }
    dict set pins $name [dict create direction $direction use $use ports $ports]
}
close $channel

if {$dbu == 0} {
    fail "$def_file has no UNITS DISTANCE MICRONS line"
}
if {$declared < 0} {
    fail "$def_file has no PINS section"
}
if {[dict size $pins] != $declared} {
    fail "the PINS section declares $declared pins and holds [dict size $pins]"
}

# OUTLINE
# The die must be an L, a box less one notch at the southeast corner.
if {[llength $die] == 4} {
    lassign $die x0 y0 x1 y1
    set die [list $x0 $y0 $x0 $y1 $x1 $y1 $x1 $y0]
}
set xs {}
set ys {}
foreach {x y} $die {
    lappend xs $x
    lappend ys $y
}
set xs [lsort -integer -unique $xs]
set ys [lsort -integer -unique $ys]
if {[llength $xs] != 3 || [llength $ys] != 3 || [llength $die] != 12} {
    fail "the die is not an L with one notch: DIEAREA $die"
}
lassign [lmap x $xs {expr {$x / $dbu}}] left notch_x width
lassign [lmap y $ys {expr {$y / $dbu}}] bottom notch_y height
set corners [lmap {x y} $die {list $x $y}]
if {$left != 0 || $bottom != 0 || [list [lindex $xs 2] [lindex $ys 0]] in $corners
        || [list [lindex $xs 1] [lindex $ys 1]] ni $corners} {
    fail "the die is not an L with its notch at the southeast corner: DIEAREA $die"
}

# Each edge is {axis across-coordinate from to side}: the pins' centres run along the axis,
# and side is +1 where the die lies on the growing side of the edge.
set edges [dict create \
    west  [list y 0.0 0.0 $height 1] \
    north [list x $height 0.0 $width -1] \
    east  [list y $width $notch_y $height -1] \
    notch [list x $notch_y $notch_x $width 1] \
    south [list x 0.0 0.0 $notch_x 1]]

# PIN GEOMETRY
proc transform {orient x y} {
    switch -- $orient {
        N { list $x $y }
        W { list [expr {-$y}] $x }
        S { list [expr {-$x}] [expr {-$y}] }
        E { list $y [expr {-$x}] }
        FN { list [expr {-$x}] $y }
        FE { list [expr {-$y}] [expr {-$x}] }
        FS { list $x [expr {-$y}] }
        FW { list $y $x }
        default { fail "unknown pin orientation $orient" }
    }
}

# Every shape of a pin in um, as {layer x_low y_low x_high y_high}.
proc pin_shapes {pin} {
    global dbu
    set result {}
    foreach port [dict get $pin ports] {
        lassign $port shapes placement
        lassign $placement origin_x origin_y orient
        if {$origin_x eq ""} {
            lassign {0 0 N} origin_x origin_y orient
        }
        foreach shape $shapes {
            lassign $shape layer ax ay bx by
            lassign [transform $orient $ax $ay] ax ay
            lassign [transform $orient $bx $by] bx by
            lappend result [list $layer \
                [expr {($origin_x + min($ax, $bx)) / $dbu}] [expr {($origin_y + min($ay, $by)) / $dbu}] \
                [expr {($origin_x + max($ax, $bx)) / $dbu}] [expr {($origin_y + max($ay, $by)) / $dbu}]]
        }
    }
    return $result
}

# {along across layers} of a pin on an edge, or an empty list when any of its shapes is off it.
proc on_edge {shapes edge} {
    global edges edge_reach
    lassign [dict get $edges $edge] axis line from to side
    set layers {}
    set along {}
    set across {}
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$axis eq "y"} {
            lassign [list $y0 $y1 $x0 $x1] low high near far
        } else {
            lassign [list $x0 $x1 $y0 $y1] low high near far
        }
        set gap [expr {$side > 0 ? $near - $line : $line - $far}]
        if {$gap < -1e-6 || $gap > $edge_reach || $low < $from - 1e-6 || $high > $to + 1e-6} {
            return {}
        }
        lappend along [expr {($low + $high) / 2.0}]
        lappend across [expr {($near + $far) / 2.0}]
        if {$layer ni $layers} {
            lappend layers $layer
        }
    }
    if {![llength $shapes]} {
        return {}
    }
    list [tcl::mathfunc::min {*}$along] [tcl::mathfunc::min {*}$across] [join $layers /]
}

# ASSIGN AND CHECK
set members [dict create]
set unplaced {}
set off_edge {}
dict for {name pin} $pins {
    set group ""
    dict for {key spec} $groups {
        if {[dict exists $spec uses]} {
            if {[dict get $pin use] in [dict get $spec uses]} {
                set group $key
                break
            }
        } elseif {[dict get $pin use] ni {POWER GROUND} && [regexp [dict get $spec names] $name]} {
            set group $key
            break
        }
    }
    if {$group eq ""} {
        lappend unplaced $name
        continue
    }
    set shapes [pin_shapes $pin]
    set edge [dict get $groups $group edge]
    if {$edge eq "none"} {
        dict lappend members $group [list $name [dict get $pin direction] $shapes]
        continue
    }
    set place [on_edge $shapes $edge]
    if {![llength $place]} {
        lappend off_edge "$name (not on the $edge edge)"
        continue
    }
    dict lappend members $group [list $name [dict get $pin direction] {*}$place]
}
if {[llength $unplaced]} {
    fail "pins in no group ([llength $unplaced]): [join [lrange [lsort -dictionary $unplaced] 0 9] {, }]"
}
if {[llength $off_edge]} {
    fail "pins off their group's edge ([llength $off_edge]): [join [lrange [lsort -dictionary $off_edge] 0 9] {, }]"
}

# TABLES
proc um {value} {
    format %.3f $value
}

# Consecutive pins that are successive bits of one bus, on one layer and in one direction,
# share a row of the table.
proc runs_of {pins} {
    set runs {}
    set run {}
    foreach pin $pins {
        lassign $pin name direction along across layer
        set joins 0
        if {[llength $run]} {
            lassign [lindex $run end] last_name last_direction - - last_layer
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit] && [regexp {^(.*)\[(\d+)\]$} $last_name -> last_base last_bit]
                    && $base eq $last_base && $direction eq $last_direction && $layer eq $last_layer} {
                set step [expr {$bit - $last_bit}]
                if {[llength $run] == 1 && abs($step) == 1} {
                    set joins 1
                } elseif {[llength $run] > 1} {
                    regexp {\[(\d+)\]$} [lindex $run end-1 0] -> before
                    set joins [expr {$step == $last_bit - $before}]
                }
            }
        }
        if {!$joins && [llength $run]} {
            lappend runs $run
            set run {}
        }
        lappend run $pin
    }
    if {[llength $run]} {
        lappend runs $run
    }
    return $runs
}

proc pitch_of {run} {
    set steps {}
    for {set i 1} {$i < [llength $run]} {incr i} {
        lappend steps [expr {round(1000 * ([lindex $run $i 2] - [lindex $run [expr {$i - 1}] 2]))}]
    }
    if {![llength $steps]} {
        return ""
    }
    set steps [lsort -integer -unique $steps]
    set low [um [expr {[lindex $steps 0] / 1000.0}]]
    set high [um [expr {[lindex $steps end] / 1000.0}]]
    if {$low eq $high} {
        return $low
    }
    return "$low to $high"
}

proc direction_of {direction} {
    string map {INPUT in OUTPUT out INOUT inout FEEDTHRU feedthrough} $direction
}

proc cell {text {first 0}} {
    if {$first} {
        return "   * - $text"
    }
    return "     - $text"
}

set sha [lindex [exec sha256sum $def_file] 0]
set short [string range $sha 0 7]
set lines {}
lappend lines ".. Generated by scripts/port_order.tcl from the final DEF (SHA-256 $short). Edits are lost" \
    "   on the next run." "" "Pin order" "=========" ""
lappend lines "These tables give every pin of the final DEF with SHA-256 $short in its order along its" \
    "edge. Positions are pin centres in um from the die's lower left corner. The die is an L, a" \
    "box of [um $width] x [um $height] um less the notch east of x = [um $notch_x] um and below" \
    "y = [um $notch_y] um. Successive bits of a bus share a row, which gives the positions of the" \
    "first and the last pin." ""

set placed 0
dict for {group spec} $groups {
    set title [dict get $spec title]
    set edge [dict get $spec edge]
    if {![dict exists $members $group]} {
        fail "group '$title' has no pins"
    }
    set list [dict get $members $group]
    incr placed [llength $list]
    lappend lines $title [string repeat - [string length $title]] ""

    if {$edge eq "none"} {
        lappend lines "Each supply pin is a set of straps, given here by their x centres and their extents in y." ""
        lappend lines ".. list-table::" "   :header-rows: 1" "" [cell Pin 1] [cell Direction] [cell Layer] \
            [cell Straps] [cell "First x (um)"] [cell "Last x (um)"] [cell "Pitch (um)"] [cell "y extent (um), straps"]
        foreach pin [lsort -dictionary -index 0 $list] {
            lassign $pin name direction shapes
            set straps [lsort -real -index 1 $shapes]
            set centres [lmap shape $straps {expr {([lindex $shape 1] + [lindex $shape 3]) / 2.0}}]
            set spans [dict create]
            foreach shape $straps {
                dict incr spans "[um [lindex $shape 2]] to [um [lindex $shape 4]]"
            }
            set spans [lmap {span count} $spans {format "%s (%d)" $span $count}]
            set layers [lsort -unique [lmap shape $straps {lindex $shape 0}]]
            set run [lmap centre $centres {list - - $centre}]
            lappend lines [cell "``$name``" 1] [cell [direction_of $direction]] [cell [join $layers /]] [cell [llength $straps]] \
                [cell [um [lindex $centres 0]]] [cell [um [lindex $centres end]]] [cell [pitch_of $run]] \
                [cell [join $spans ", "]]
        }
        lappend lines ""
        continue
    }

    lassign [dict get $edges $edge] axis
    set across_axis [expr {$axis eq "x" ? "y" : "x"}]
    set order [expr {$axis eq "x" ? "west to east" : "south to north"}]
    set sorted [lsort -real -index 2 $list]
    set across_values [lsort -unique [lmap pin $sorted {um [lindex $pin 3]}]]
    lappend lines "[llength $sorted] pins, $order, at $across_axis = [join $across_values { and }] um." ""
    lappend lines ".. list-table::" "   :header-rows: 1" "" [cell Pins 1] [cell Count] [cell Direction] [cell Layer] \
        [cell "First $axis (um)"] [cell "Last $axis (um)"] [cell "Pitch (um)"]
    foreach run [runs_of $sorted] {
        lassign [lindex $run 0] first direction start - layer
        lassign [lindex $run end] last - end
        set label [expr {[llength $run] > 1 ? "``$first`` .. ``$last``" : "``$first``"}]
        lappend lines [cell $label 1] [cell [llength $run]] [cell [direction_of $direction]] [cell $layer] \
            [cell [um $start]] [cell [um $end]] [cell [pitch_of $run]]
    }
    lappend lines ""
}

if {$placed != [dict size $pins]} {
    fail "the tables hold $placed pins of [dict size $pins]"
}
set channel [open $out_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "port_order: $placed of [dict size $pins] pins in [dict size $groups] groups, written to $out_file"
