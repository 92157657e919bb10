source flow/platform.tcl
read_stage 2_macros

set block [ord::get_db_block]
lassign [outline] width height notch_x notch_y
set keepout $pin_corner_keepout

# PORT GROUPS
# Each group lists its ports in the order in which they follow one another along the edge.
proc bit_order {names} {
    lsort -command {apply {{a b} {
        regexp {^(.*?)(?:\[(\d+)\])?$} $a -> base_a bit_a
        regexp {^(.*?)(?:\[(\d+)\])?$} $b -> base_b bit_b
        if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
        expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}
    }}} $names
}
set ports [lmap bterm [$block getBTerms] { expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]} }]
proc take {pattern} {
    global ports
    set found [lsearch -all -inline -regexp $ports $pattern]
    set ports [lsearch -all -inline -not -regexp $ports $pattern]
    bit_order $found
}
for {set row 0} {$row < 8} {incr row} {
    set row_ports($row) [concat [take "^row${row}_valid\$"] [take "^row${row}_data\\\["] [take "^row${row}_ready\$"]]
}
# m_axis_tready enables every bit of the output buffer, which lies along these pins, so the
# handshake pins stand in the middle of the data pins to halve the reach of its tree.
set data [take {^m_axis_tdata\[}]
set half [expr {[llength $data] / 2}]
set stream [concat [lrange $data 0 [expr {$half - 1}]] [take {^m_axis_tlast$}] [take {^m_axis_tvalid$}] \
                [take {^m_axis_tready$}] [lrange $data $half end] [take {^m_axis_tuser\[}] [take {^m_axis_tkeep\[}]]
set counters {}
for {set row 0} {$row < 8} {incr row} {
    lappend counters {*}[take "^ref_progress${row}\\\["]
}
set south [concat [take {^core_rst_n$}] [take {^core_clk$}] [take {^test_mode$}] [take {^scan_en$}] \
               [take {^scan_in\[}] [take {^scan_out\[}] [take {^hclk$}] [take {^hresetn$}] \
               [take {^h[a-z]+(\[\d+\])?$}] [take {^irq$}]]
if {[llength $ports]} {
    error "ports without an edge: $ports"
}

# EDGES
# Each edge segment is {edge layer from to}, along y for the vertical edges and along x for the others.
set quarter_y [expr {$height / 4.0}]
set quarter_x [expr {$width / 4.0}]
set segments {}
for {set row 0} {$row < 4} {incr row} {
    dict set segments row$row [list west $pin_layer_vertical_edges \
        [expr {max($row * $quarter_y, $keepout)}] [expr {min(($row + 1) * $quarter_y, $height - $keepout)}]]
}
for {set row 4} {$row < 8} {incr row} {
    set slot [expr {$row - 4}]
    dict set segments row$row [list north $pin_layer_horizontal_edges \
        [expr {max($slot * $quarter_x, $keepout)}] [expr {min(($slot + 1) * $quarter_x, $width - $keepout)}]]
}
dict set segments stream [list notch $pin_layer_horizontal_edges [expr {$notch_x + $keepout}] [expr {$width - $keepout}]]
dict set segments counters [list east $pin_layer_vertical_edges [expr {$notch_y + $keepout}] [expr {$height - $keepout}]]
dict set segments south [list south $pin_layer_horizontal_edges $keepout [expr {$core_margin + $west_strip}]]

set groups [dict create stream $stream counters $counters south $south]
for {set row 0} {$row < 8} {incr row} {
    dict set groups row$row $row_ports($row)
}

# Origin and step of a layer's tracks across its own direction, in um.
proc tracks_of {layer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}]
}

# PLACEMENT
# Pins are spread evenly over their segment, each on the track nearest its share. The router
# treats the notch as an obstruction, so pins on the notch edge stand a little inside it.
set fit [open $build_dir/reports/3_pins.txt w]
puts $fit [format "%-10s %-6s %-5s %6s %8s %7s %6s" group edge layer pins length tracks share]
dict for {group segment} $segments {
    lassign $segment edge layer from to
    set names [dict get $groups $group]
    set count [llength $names]
    lassign [tracks_of $layer] origin pitch
    set tracks [expr {int(($to - $from) / $pitch)}]
    puts $fit [format "%-10s %-6s %-5s %6d %8.1f %7d %5.1f%%" $group $edge $layer $count [expr {$to - $from}] $tracks \
                   [expr {100.0 * $count / $tracks}]]
    if {2 * $count > $tracks} {
        error "$group needs $count pins on $tracks tracks of $layer, over one pin in two tracks"
    }
    set step [expr {($to - $from) / $count}]
    set half [expr {$pin_length / 2.0}]
    set used {}
    foreach name $names index [lsearch -all $names *] {
        set track [expr {round(($from + ($index + 0.5) * $step - $origin) / $pitch)}]
        while {[dict exists $used $track]} {
            incr track
        }
        dict set used $track 1
        set along [expr {$origin + $track * $pitch}]
        switch $edge {
            west { set location [list $half $along] }
            east { set location [list [expr {$width - $half}] $along] }
            north { set location [list $along [expr {$height - $half}]] }
            south { set location [list $along $half] }
            notch { set location [list $along [expr {$notch_y + $notch_pin_gap + $half}]] }
        }
        set size [expr {$edge in {west east} ? [list $pin_length $pin_width] : [list $pin_width $pin_length]}]
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    }
}
close $fit

write_stage 3_pins
