#!/usr/bin/env tclsh

if {[llength $argv] != 2} {
    puts stderr "usage: check_pin_order.tcl REFERENCE_RST LEVEL_RST"
    exit 2
}
foreach file $argv {
    if {![file readable $file]} {
        puts stderr "check_pin_order: cannot read $file"
        exit 2
    }
}

# READ THE TABLES
# Each group of pins is {title summary rows}. Positions, pitches and strap counts follow the
# outline, so a row keeps the names, count, direction and layer of a pin run, and a supply
# only its name, direction and layer.
proc groups_of {file} {
    set channel [open $file r]
    set lines [split [read $channel] \n]
    close $channel
    set groups {}
    set title ""
    set summary ""
    set rows {}
    set row {}
    foreach line $lines next [lrange $lines 1 end] {
        if {[regexp {^-+$} $next] && [string length $next] == [string length $line] && $line ne ""} {
            if {$title ne ""} {
                if {[llength $row]} { lappend rows $row }
                lappend groups [list $title $summary $rows]
            }
            set title $line
            set summary ""
            set rows {}
            set row {}
        } elseif {$title eq ""} {
            continue
        } elseif {[regexp {^(\d+ pins, [a-z ]+), at } $line -> found]} {
            set summary $found
        } elseif {[regexp {^   \* - (.*)$} $line -> cell]} {
            if {[llength $row]} { lappend rows $row }
            set row [list $cell]
        } elseif {[regexp {^     - (.*)$} $line -> cell]} {
            lappend row $cell
        }
    }
    if {$title ne ""} {
        if {[llength $row]} { lappend rows $row }
        lappend groups [list $title $summary $rows]
    }
    set kept {}
    foreach group $groups {
        lassign $group title summary rows
        set width [expr {[lindex $rows 0 0] eq "Pin" ? 3 : 4}]
        lappend kept [list $title $summary [lmap row $rows { lrange $row 0 [expr {$width - 1}] }]]
    }
    return $kept
}

lassign $argv reference_file level_file
set reference [groups_of $reference_file]
set level [groups_of $level_file]
if {![llength $reference]} {
    puts "check_pin_order: FAIL: $reference_file has no pin tables"
    exit 1
}

# COMPARE
set problems {}
set reference_titles [lmap group $reference { lindex $group 0 }]
set level_titles [lmap group $level { lindex $group 0 }]
if {$reference_titles ne $level_titles} {
    lappend problems "the groups are \"[join $level_titles {", "}]\", not \"[join $reference_titles {", "}]\""
}
set rows 0
foreach wanted $reference found $level {
    lassign $wanted title summary wanted_rows
    lassign $found - found_summary found_rows
    if {$summary ne $found_summary} {
        lappend problems "$title: \"$found_summary\", not \"$summary\""
    }
    foreach wanted_row $wanted_rows found_row $found_rows index [lsearch -all $wanted_rows *] {
        if {$wanted_row ne $found_row} {
            lappend problems "$title, row $index: [join $found_row { | }], not [join $wanted_row { | }]"
        }
    }
    if {[llength $found_rows] > [llength $wanted_rows]} {
        lappend problems "$title: [llength $found_rows] rows, not [llength $wanted_rows]"
    }
    incr rows [llength $wanted_rows]
}

if {[llength $problems]} {
    puts "check_pin_order: FAIL: [llength $problems] differences from $reference_file, such as"
    foreach problem [lrange $problems 0 9] {
        puts "  $problem"
    }
    exit 1
}
puts "check_pin_order: $level_file has the pin edges and order of $reference_file ([llength $reference] groups, $rows rows)"
