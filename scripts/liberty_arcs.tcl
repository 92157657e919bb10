#!/usr/bin/env tclsh

set transition 40.0
set load 4.0
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -transition { set transition $value }
        -load { set load $value }
        default {
            puts stderr "liberty_arcs: unknown option $option"
            exit 2
        }
    }
}
if {[llength $argv] < 2} {
    puts stderr "usage: liberty_arcs.tcl \[-transition PS\] \[-load FF\] LIBERTY PORT ..."
    exit 2
}
set ports [lassign $argv liberty]
if {![file readable $liberty]} {
    puts stderr "liberty_arcs: cannot read $liberty"
    exit 2
}
set channel [open $liberty r]
set text [read $channel]
close $channel

# Index just past the brace that closes the group opened at index open.
proc group_end {text open} {
    set depth 0
    set index $open
    while {[regexp -start $index -indices {[{}]} $text match]} {
        set index [lindex $match 0]
        if {[string index $text $index] eq "\{"} {
            incr depth
        } else {
            incr depth -1
        }
        incr index
        if {$depth == 0} {
            return $index
        }
    }
    error "unbalanced braces in $::liberty after character $open"
}

proc numbers {quoted} {
    regexp -all -inline {[-+]?[0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?} $quoted
}

# TEMPLATES
set templates [dict create scalar {}]
foreach {all name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
    set template {}
    foreach axis {1 2} {
        if {[regexp "variable_$axis\\s*:\\s*(\\w+)" $body -> variable]
                && [regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> index]} {
            lappend template $variable [numbers $index]
        }
    }
    dict set templates $name $template
}

# INTERPOLATION
# Tables are read at one operating point, with linear extrapolation past their last index.
proc axis_value {variable} {
    switch -- $variable {
        related_pin_transition - constrained_pin_transition - input_net_transition { return $::transition }
        total_output_net_capacitance { return $::load }
        default { error "no operating point for table variable $variable" }
    }
}

proc bracket {index value} {
    set last [expr {[llength $index] - 1}]
    if {$last == 0} {
        return {0 0 0.0}
    }
    set low 0
    while {$low < $last - 1 && $value > [lindex $index [expr {$low + 1}]]} {
        incr low
    }
    set x0 [lindex $index $low]
    set x1 [lindex $index [expr {$low + 1}]]
    list $low [expr {$low + 1}] [expr {($value - $x0) / double($x1 - $x0)}]
}

proc table_value {template_name body} {
    if {![dict exists $::templates $template_name]} {
        error "table template $template_name is not defined"
    }
    set axes [dict get $::templates $template_name]
    foreach axis {1 2} {
        if {[regexp "index_$axis\\s*\\(\\s*\"(\[^\"\]*)\"" $body -> index]} {
            lset axes [expr {2 * $axis - 1}] [numbers $index]
        }
    }
    regexp {values\s*\((.*)\)} $body -> quoted
    set rows {}
    foreach row [regexp -all -inline {"[^"]*"} $quoted] {
        lappend rows [numbers $row]
    }
    if {[llength $axes] == 0} {
        return [lindex $rows 0 0]
    }
    lassign [bracket [lindex $axes 1] [axis_value [lindex $axes 0]]] i0 i1 fi
    if {[llength $axes] == 2} {
        set row [lindex $rows 0]
        return [expr {[lindex $row $i0] + $fi * ([lindex $row $i1] - [lindex $row $i0])}]
    }
    lassign [bracket [lindex $axes 3] [axis_value [lindex $axes 2]]] j0 j1 fj
    set corner [lmap i [list $i0 $i1] {
        set row [lindex $rows $i]
        expr {[lindex $row $j0] + $fj * ([lindex $row $j1] - [lindex $row $j0])}
    }]
    lassign $corner low high
    expr {$low + $fi * ($high - $low)}
}

# ARCS
# The early groups of a delay arc carry an sdf_cond, and the late ones none.
proc pin_arcs {port} {
    set start -1
    foreach form [list "pin(\"$port\")" "pin($port)" "pin (\"$port\")"] {
        set start [string first $form $::text]
        if {$start >= 0} break
    }
    if {$start < 0} {
        return {}
    }
    set open [string first "\{" $::text $start]
    set body [string range $::text $open [expr {[group_end $::text $open] - 1}]]
    set arcs {}
    set index 0
    while {[regexp -start $index -indices {timing\s*\(\s*\)\s*\{} $body match]} {
        set open [lindex $match 1]
        set end [group_end $body $open]
        set group [string range $body $open [expr {$end - 1}]]
        set index $end
        set clock -
        regexp {related_pin\s*:\s*"?(\w+)"?\s*;} $group -> clock
        regexp {timing_type\s*:\s*(\w+)\s*;} $group -> type
        set arc $type
        if {$type eq "rising_edge"} {
            set arc [expr {[regexp {sdf_cond} $group] ? "clock_to_output_early" : "clock_to_output_late"}]
        }
        set values [dict create]
        foreach {all table template table_body} [regexp -all -inline \
                {(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $group] {
            set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
            dict set values $edge [table_value $template $table_body]
        }
        lappend arcs [list $clock $arc $values]
    }
    return $arcs
}

# REPORT
set name [file rootname [file tail $liberty]]
puts [format "# %s, transitions %g ps, load %g fF, times in ps" $name $transition $load]
puts [format "%-20s %-9s %-22s %9s %9s %9s" port clock arc rise fall worst]
set missing {}
foreach port $ports {
    set arcs [pin_arcs $port]
    if {![llength $arcs]} {
        lappend missing $port
        continue
    }
    foreach arc $arcs {
        lassign $arc clock type values
        set both [dict values $values]
        if {![llength $both]} continue
        set worst [expr {$type in {clock_to_output_early min_clock_tree_path} ?
                         [tcl::mathfunc::min {*}$both] : [tcl::mathfunc::max {*}$both]}]
        set shown [lmap edge {rise fall} {
            expr {[dict exists $values $edge] ? [format %.1f [dict get $values $edge]] : "-"}
        }]
        puts [format "%-20s %-9s %-22s %9s %9s %9.1f" $port $clock $type {*}$shown $worst]
    }
}
if {[llength $missing]} {
    puts stderr "liberty_arcs: no timing arcs in $liberty for [join $missing {, }]"
    exit 1
}
