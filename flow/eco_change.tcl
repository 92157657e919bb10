source flow/platform.tcl

# The change starts from the signed-off final database of the base level, whose checksum make
# has compared before this script runs.
read_corner_views {slow fast}
read_db $eco_base_dir/final.odb
read_sdc constraints/ilf.sdc
source $::platform/setRC.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc name_of {object} {
    string map {\\ {}} [$object getName]
}

proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list $x $y
}

# The one instance whose name matches the pattern
proc instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [name_of $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc is_buffer {inst} {
    regexp {^(BUF|HB)\S+_ASAP7_75t_} [[$inst getMaster] getName]
}

# The net beyond a chain of buffers and hold cells, where the chain has one load a stage
proc through_buffers {net} {
    while 1 {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
    }
}

# Of a net and the nets that buffers, hold cells and inverters drive from it, the one of the
# wanted polarity (0 the net's own, 1 its inverse) whose driver is nearest the centre
proc nearest_copy {net {polarity 0}} {
    global centre
    set best NULL
    set best_distance ""
    set queue [list $net 0]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current inverted]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        set driver [driver_of $current]
        if {$inverted == $polarity && $driver ne ""} {
            lassign [location $driver] x y
            set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend queue [[$inst findITerm Y] getNet] $inverted
            } elseif {[regexp {^INV} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet] [expr {!$inverted}]
            }
        }
    }
    return $best
}

# TAPS
# A tap names the base net that an input of the new logic reads, and a cut the base pin that
# an output of the new logic drives, with the net that it read before as the old value.
proc tap_net {kind argument} {
    global spare_flop
    switch $kind {
        qn {
            set net [[[instance $argument] findITerm QN] getNet]
        }
        port {
            set net [through_buffers [[[ord::get_db_block] findBTerm $argument] getNet]]
        }
        copy_of {
            # of the net at the named output pin, the buffered copy nearest the centre
            lassign [split $argument /] inst_pattern pin
            set net [nearest_copy [[[instance $inst_pattern] findITerm $pin] getNet]]
        }
        inverse_of {
            # of the net at the named output pin, the copy of its inverse nearest the centre,
            # found through the inverters that repair puts into the net's tree
            lassign [split $argument /] inst_pattern pin
            set net [nearest_copy [[[instance $inst_pattern] findITerm $pin] getNet] 1]
        }
        spare_qn {
            set net [[[dict get $spare_flop $argument] findITerm QN] getNet]
        }
        default {
            error "unknown tap kind $kind"
        }
    }
    if {$net eq "NULL"} {
        error "tap $kind $argument has no net"
    }
    return $net
}

proc cut_pin {kind argument} {
    global spare_flop
    switch $kind {
        port_driver {
            # the input of the buffer that drives the output port
            set driver [driver_of [[[ord::get_db_block] findBTerm $argument] getNet]]
            if {$driver eq "" || ![is_buffer [$driver getInst]]} {
                error "port $argument is not driven by a buffer"
            }
            return [[$driver getInst] findITerm A]
        }
        pin {
            lassign [split $argument /] inst_pattern pin
            return [[instance $inst_pattern] findITerm $pin]
        }
        spare_d {
            return [[dict get $spare_flop $argument] findITerm D]
        }
        default {
            error "unknown cut kind $kind"
        }
    }
}

# NEW LOGIC
# The synthesized difference, read as cells and the nets of their pins
set text [read [open $eco_logic_netlist]]
set gates {}
foreach {match master name pins} [regexp -all -inline {(\w+_ASAP7_75t_R)\s+(\S+)\s*\(([^;]*)\);} $text] {
    regsub {_ASAP7_75t_R$} $master {} kind
    set connections {}
    foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
        dict set connections $pin [string trim $net]
    }
    lappend gates [list $kind $name $connections]
}
if {![llength $gates]} {
    error "no cells in $eco_logic_netlist"
}

# SPARE FLOPS
# Registers of the register unit take spare flops of the hclk area alone, nearest its centre.
set free_spares {}
foreach inst [$block getInsts] {
    if {[string first $spare_prefix [$inst getName]] != 0} continue
    dict lappend free_spares [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] $inst
}
set box [[instance $eco_centre_instance] getBBox]
set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]

proc nearest {kind point {clock ""}} {
    global free_spares
    if {![dict exists $free_spares $kind]} {
        error "no spare $kind left"
    }
    lassign $point x y
    set best ""
    set best_distance 0
    foreach inst [dict get $free_spares $kind] {
        if {$clock ne "" && [clock_port [$inst findITerm CLK]] ne $clock} continue
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no spare $kind on $clock left"
    }
    dict set free_spares $kind [lsearch -all -inline -not -exact [dict get $free_spares $kind] $best]
    return $best
}

set spare_flop {}
set register_names {}
foreach register $eco_registers {
    lassign $register role clock name
    dict set spare_flop $role [nearest SDFHx1 $centre $clock]
    lappend register_names [name_of [dict get $spare_flop $role]] $name
}
set file [open $build_dir/eco_registers.txt w]
foreach {spare name} $register_names {
    puts $file "$spare $name"
}
close $file

# Resolve the taps and cuts before any edit, so that a missing object stops the script first.
set port_nets {}
foreach {port kind argument} $eco_inputs {
    dict set port_nets $port [tap_net $kind $argument]
}
set cuts {}
foreach {port kind argument old_port} $eco_outputs {
    set pin [cut_pin $kind $argument]
    dict set cuts $port $pin
    if {$old_port ne "-"} {
        dict set port_nets $old_port [$pin getNet]
    }
}

# SPARE GATES
# Each cell goes to the nearest free spare of its kind from the mean place of the base pins
# that it reads or drives, or from the centre where it has none.
set changed_nets {}
set used {}
set new_nets {}
foreach gate $gates {
    lassign $gate kind name connections
    set points {}
    dict for {pin net} $connections {
        if {[dict exists $port_nets $net]} {
            set driver [driver_of [dict get $port_nets $net]]
            if {$driver ne ""} { lappend points [location $driver] }
        }
    }
    set target $centre
    if {[llength $points]} {
        set target [list [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 0 }]] / [llength $points]}] \
                        [expr {[tcl::mathop::+ {*}[lmap p $points { lindex $p 1 }]] / [llength $points]}]]
    }
    set spare [nearest $kind $target]
    lappend used [list $kind $name $spare]
}

proc release {inst} {
    global changed_nets
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        $net setDoNotTouch 0
        dict set changed_nets [name_of $net] $net
        $iterm disconnect
    }
}

proc net_for {name} {
    global port_nets new_nets block eco_net_prefix changed_nets
    if {[dict exists $port_nets $name]} {
        set net [dict get $port_nets $name]
    } elseif {[dict exists $new_nets $name]} {
        set net [dict get $new_nets $name]
    } else {
        set net [odb::dbNet_create $block $eco_net_prefix[string map {_ {} [ _ ] {}} $name]]
        dict set new_nets $name $net
    }
    dict set changed_nets [name_of $net] $net
    return $net
}

# REWIRING
foreach entry $used {
    lassign $entry kind name spare
    release $spare
}
foreach entry $used gate $gates {
    lassign $entry kind name spare
    dict for {pin net} [lindex $gate 2] {
        [$spare findITerm $pin] connect [net_for $net]
    }
}
dict for {role flop} $spare_flop {
    set d_pin [$flop findITerm D]
    set old [$d_pin getNet]
    dict set changed_nets [name_of $old] $old
    $d_pin disconnect
    dict set changed_nets [name_of [[$flop findITerm QN] getNet]] [[$flop findITerm QN] getNet]
}
dict for {port pin} $cuts {
    set old [$pin getNet]
    if {$old ne "NULL"} {
        dict set changed_nets [name_of $old] $old
        $pin disconnect
    }
    $pin connect [net_for $port]
}

# Nets that lost every pin go, and the tie nets of the used spares keep the rest of their cluster.
dict for {name net} $changed_nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset changed_nets $name
    }
}

# ROUTING OF THE CHANGED NETS
# Their old wires go, and the router lays them again with every other net held. A changed
# net with wires on a held layer would change that layer, so the script stops on one.
set held_layers {}
foreach layer $eco_held_layers {
    dict set held_layers $layer 1
}
set shape [odb::dbShape]
dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        foreach layer $layers {
            if {[dict exists $held_layers $layer]} {
                error "changed net $name has wires on the held layer $layer"
            }
        }
    }
    odb::dbWire_destroy $wire
}

set file [open $build_dir/eco_changed_nets.txt w]
puts $file [join [lsort [dict keys $changed_nets]] \n]
close $file

# REPORT
set file [open $build_dir/reports/eco_change.txt w]
set kinds {}
foreach entry $used {
    dict incr kinds [lindex $entry 0]
}
puts $file "spare cells used"
dict for {kind count} $kinds {
    puts $file [format "  %-10s %d" $kind $count]
}
dict for {role flop} $spare_flop {
    puts $file [format "  %-10s 1 (%s, clock %s)" SDFHx1 $role [clock_port [$flop findITerm CLK]]]
}
puts $file "cell map"
foreach entry $used {
    lassign $entry kind name spare
    lassign [$spare getLocation] x y
    puts $file [format "  %-10s %-8s %-28s %8.3f %8.3f" $kind $name [name_of $spare] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
dict for {role flop} $spare_flop {
    lassign [$flop getLocation] x y
    puts $file [format "  %-10s %-8s %-28s %8.3f %8.3f" SDFHx1 $role [name_of $flop] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $file "taps and cuts"
foreach port [lsort [dict keys $port_nets]] {
    set net [dict get $port_nets $port]
    if {[catch {name_of $net} net_name]} continue
    set driver [driver_of $net]
    set place "-"
    if {$driver ne ""} {
        lassign [location $driver] x y
        set place [format "%.3f %.3f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    puts $file [format "  %-14s %-28s driver at %s" $port $net_name $place]
}
puts $file "changed nets [dict size $changed_nets]"
close $file

write_def $build_dir/eco_unrouted.def
