# LEVEL
# The make targets name the level's settings and build folder.
foreach name {FLOW_SETTINGS FLOW_BUILD} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set: run the layout scripts through make, or set it for the level"
    }
}
source $::env(FLOW_SETTINGS)
set build_dir $::env(FLOW_BUILD)
file mkdir $build_dir/reports

proc read_views {with_lef} {
    global platform vt_flavours macro_masters
    set lib_dir $platform/lib/NLDM

    if {$with_lef} {
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        foreach vt $vt_flavours {
            read_lef $platform/lef/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
        }
        foreach macro $macro_masters {
            read_lef $platform/lef/$macro.lef
        }
    }

    # Slow corner only: placement repairs setup, and hold waits for the clock tree.
    foreach vt $vt_flavours {
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        foreach group {AO OA SIMPLE} {
            read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
        }
    }
    foreach macro $macro_masters {
        read_liberty $lib_dir/$macro.lib
    }
}

# From the clock tree on, a stage loads the slow and the fast corner together, so that hold is
# repaired at both. The SRAMs have one typical view, which serves both corners.
proc read_corner_views {corners} {
    global platform vt_flavours macro_masters
    set lib_dir $platform/lib/NLDM
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS typical TT fast FF} $corner]
        foreach vt $vt_flavours {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            foreach group {AO OA SIMPLE} {
                read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_211120.lib.gz
            }
        }
        foreach macro $macro_masters {
            read_liberty -corner $corner $lib_dir/$macro.lib
        }
    }
}

proc read_stage {name {corners {}}} {
    global build_dir
    if {[llength $corners]} {
        read_corner_views $corners
    } else {
        read_views 0
    }
    read_db $build_dir/$name.odb
    read_sdc constraints/ilf.sdc
    source $::platform/setRC.tcl
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG*}
    router_settings
}

# Settings of the router's own, where the make include names a file of them.
proc router_settings {} {
    if {[info exists ::env(PNR_SETTINGS)] && $::env(PNR_SETTINGS) ne ""} {
        source $::env(PNR_SETTINGS)
    }
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

# {width height notch_x notch_y} of the L, read back from the die polygon.
proc outline {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        lappend xs [expr {double($x) / $dbu}]
        lappend ys [expr {double($y) / $dbu}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    if {[llength $xs] != 3 || [llength $ys] != 3} {
        error "the die is not an L with one notch"
    }
    list [lindex $xs 2] [lindex $ys 2] [lindex $xs 1] [lindex $ys 1]
}

# Clock domain of a register: walk back from its clock pin through buffers, inverters and clock
# gates to a port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            if {[set found [$inst findITerm $pin]] ne "NULL"} {
                set next $found
                break
            }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}
