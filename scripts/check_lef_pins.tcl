#!/usr/bin/env tclsh
# Usage: tclsh scripts/check_lef_pins.tcl FINAL.def ABSTRACT.lef

if {[llength $argv] != 2} {
    puts stderr "usage: check_lef_pins.tcl FINAL.def ABSTRACT.lef"
    exit 2
}
lassign $argv def_file lef_file
foreach file [list $def_file $lef_file] {
    if {![file readable $file]} {
        puts stderr "check_lef_pins: cannot read $file"
        exit 2
    }
}

# DEF PINS
# Each pin's first shape, moved to its placed origin, in um. Supply pins are straps of the grid
# and stand in the abstract as such, so only signal pins count here. The file is read line by
# line, since a DEF of this size is too large for one expression.
set dbu ""
set def_pins [dict create]
set in_pins 0
set entry ""
set channel [open $def_file r]
while {[gets $channel line] >= 0} {
    if {$dbu eq ""} {
        regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> dbu
    }
    if {!$in_pins} {
        if {[regexp {^PINS \d+ ;} $line]} { set in_pins 1 }
        continue
    }
    if {[regexp {^END PINS} $line]} break
    append entry " " $line
    if {![string match *\; [string trimright $line]]} continue
    if {[regexp {^\s*-\s+(\S+)} $entry -> name] && ![regexp {\+\s+USE\s+(POWER|GROUND)} $entry]} {
        if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x0 y0 x1 y1]} {
            puts "check_lef_pins: FAIL: pin $name of $def_file has no shape"
            exit 1
        }
        if {![regexp {(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $entry -> px py orient]} {
            puts "check_lef_pins: FAIL: pin $name of $def_file is not placed"
            exit 1
        }
        if {$orient ne "N"} {
            puts "check_lef_pins: FAIL: pin $name of $def_file has orientation $orient, which this check does not turn"
            exit 1
        }
        dict set def_pins [string map {\\ {}} $name] [list $layer $px $py $x0 $y0 $x1 $y1]
    }
    set entry ""
}
close $channel
if {$dbu eq "" || !$in_pins || ![dict size $def_pins]} {
    puts "check_lef_pins: FAIL: $def_file has no units, no PINS section or no signal pins"
    exit 1
}
dict for {name shape} $def_pins {
    lassign $shape layer px py x0 y0 x1 y1
    dict set def_pins $name [list $layer {*}[lmap value [list [expr {$px + $x0}] [expr {$py + $y0}] \
                                                        [expr {$px + $x1}] [expr {$py + $y1}]] \
                                                { expr {double($value) / $dbu} }]]
}

# LEF PINS
# The first rectangle of each signal pin, line by line as well.
set lef_pins [dict create]
set pin ""
set use SIGNAL
set layer ""
set channel [open $lef_file r]
while {[gets $channel line] >= 0} {
    if {$pin eq ""} {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set use SIGNAL
            set layer ""
            set shape ""
        }
        continue
    }
    if {[regexp {^\s*END\s+(\S+)} $line -> closing] && $closing eq $pin} {
        if {$use eq "SIGNAL"} {
            if {$shape eq ""} {
                puts "check_lef_pins: FAIL: pin $pin of $lef_file has no rectangle"
                exit 1
            }
            dict set lef_pins [string map {\\ {}} $pin] $shape
        }
        set pin ""
        continue
    }
    regexp {^\s*USE\s+(\S+)\s*;} $line -> use
    regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
    if {$shape eq "" && [regexp {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> x0 y0 x1 y1]} {
        set shape [list $layer $x0 $y0 $x1 $y1]
    }
}
close $channel

# COMPARE
set tolerance 0.0005
set wrong {}
dict for {name shape} $def_pins {
    set key [string map {\\ {}} $name]
    if {![dict exists $lef_pins $key]} {
        lappend wrong "$key (not in the abstract)"
        continue
    }
    set other [dict get $lef_pins $key]
    if {[lindex $shape 0] ne [lindex $other 0]} {
        lappend wrong "$key (layer [lindex $other 0], layout [lindex $shape 0])"
        continue
    }
    foreach a [lrange $shape 1 end] b [lrange $other 1 end] {
        if {abs($a - $b) > $tolerance} {
            lappend wrong [format "%s (abstract %s, layout %s)" $key [lrange $other 1 end] \
                               [lmap value [lrange $shape 1 end] { format %.3f $value }]]
            break
        }
    }
}
foreach key [dict keys $lef_pins] {
    if {![dict exists $def_pins $key]} {
        lappend wrong "$key (in the abstract only)"
    }
}
if {[llength $wrong]} {
    puts "check_lef_pins: FAIL: [llength $wrong] pins differ, such as [join [lrange $wrong 0 2] {; }]"
    exit 1
}
puts "check_lef_pins: PASS: [dict size $def_pins] signal pins of the abstract lie where the layout has them"
