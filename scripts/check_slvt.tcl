#!/usr/bin/env tclsh

set file [lindex $argv 0]
set limit [expr {[llength $argv] > 1 ? [lindex $argv 1] : 28.0}]
if {$file eq "" || ![file readable $file]} {
    puts stderr "usage: check_slvt.tcl NETLIST_OR_DEF \[MAX_PERCENT\]; cannot read '$file'"
    exit 2
}

# COUNT
# Taps, fill and decap cells are left out, so that only logic counts.

set counts [dict create RVT 0 LVT 0 SLVT 0]
set channel [open $file r]
set is_def [string match *.def $file]
set in_components 0
while {[gets $channel line] >= 0} {
    if {$is_def} {
        if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
        if {[string match "END COMPONENTS*" $line]} { break }
        if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> cell]} continue
    } elseif {![regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S+\s*\(} $line -> cell]} {
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
    switch -regexp -- $cell {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
    }
}
close $channel

# VERDICT
set total [tcl::mathop::+ {*}[dict values $counts]]
if {$total == 0} {
    puts stderr "check_slvt: no standard cells found in $file"
    exit 2
}
set share [expr {100.0 * [dict get $counts SLVT] / $total}]
puts [format "SLVT %d of %d cells, %.1f%% (limit %.1f%%), LVT %d, RVT %d" \
          [dict get $counts SLVT] $total $share $limit [dict get $counts LVT] [dict get $counts RVT]]
if {$share > $limit} {
    puts "FAIL: SLVT share over the limit"
    exit 1
}
puts "PASS"
