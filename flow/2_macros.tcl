source flow/platform.tcl
read_stage 1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [outline] width height notch_x notch_y
set m $core_margin
set ch $macro_channel

# MACRO GROUPS
# Instances are found by master and by the generate block in their name, so that the
# separator and escaping of the netlist do not matter.
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ {}} [$inst getName]]
        if {[regexp $pattern $name -> index]} {
            lappend found [list $index $inst]
        }
    }
    lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }
}
set luma [macros_of fakeram7_256x32 {u_line_store.g_luma\[(\d+)\]}]
set chroma [macros_of fakeram7_256x32 {u_line_store.g_chroma\[(\d+)\]}]
set above [macros_of fakeram_256x64 {u_line_store.g_above\[(\d+)\]}]
set left_context [macros_of fakeram7_256x32 {u_left_context.g_bank\[(\d+)\]}]
set strip_delay [macros_of fakeregfile_64x64 {u_strip_delay.g_bank\[(\d+)\]}]

set expected {luma 20 chroma 10 above 5 left_context 5 strip_delay 3}
dict for {group count} $expected {
    if {[llength [set $group]] != $count} {
        error "found [llength [set $group]] $group macros, expected $count"
    }
}
set all_macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {[llength $all_macros] != 43} {
    error "the netlist has [llength $all_macros] macros, expected 43"
}

proc size_of {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Pins of every SRAM lie on its west edge, so MY turns them to the east.
set placed {}
set channels {}
proc put {inst x y orient} {
    global placed
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lappend placed [list [$inst getName] {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]]
}

# LUMA LINE STORE
# West leg, flush to its south and east core edges, two tiers of ten columns with the
# pins facing east towards the pipeline. Tier 0 holds groups 0 and 1, tier 1 groups 2 and 3.
# Stacked SRAMs stand a small gap apart, because abutted, the pin nearest the edge of one lies
# too close to the supply strip of the other for the router to reach it cleanly.
lassign [size_of [lindex $luma 0]] mw mh
set pitch [expr {$mw + $ch}]
set right [expr {$notch_x - $m}]
foreach inst $luma index [lsearch -all $luma *] {
    set column [expr {$index % 10}]
    set tier [expr {$index / 10}]
    set x [expr {$right - (10 - $column) * $pitch}]
    put $inst $x [expr {$m + $tier * ($mh + $macro_tier_gap)}] MY
    lappend channels [list [expr {$x + $mw}] $m [expr {$x + $pitch}] [expr {$m + 2 * $mh + $macro_tier_gap}]]
}
set luma_left [expr {$right - 10 * $pitch}]
if {$luma_left < $m + $west_strip} {
    error "the luma store leaves [format %.1f [expr {$luma_left - $m}]] um for the west strip, under $west_strip"
}

# DEBLOCKED-ABOVE AND CHROMA LINE STORES
# East part of the upper arm, right-aligned to the row counters' strip, pins facing west
# towards the inner corner. The above store sits next to the output stream, chroma on top.
set east [expr {$width - $m - $east_strip}]
set floor [expr {$notch_y + $m + $notch_strip}]
lassign [size_of [lindex $above 0]] aw ah
foreach inst $above index [lsearch -all $above *] {
    set x [expr {$east - (5 - $index) * ($aw + $ch)}]
    put $inst [expr {$x + $ch}] $floor R0
    lappend channels [list $x $floor [expr {$x + $ch}] [expr {$floor + $ah}]]
}
lassign [size_of [lindex $chroma 0]] cw chh
set chroma_floor [expr {$floor + $ah + $macro_tier_gap}]
foreach inst $chroma index [lsearch -all $chroma *] {
    set x [expr {$east - (10 - $index) * ($cw + $ch)}]
    put $inst [expr {$x + $ch}] $chroma_floor R0
    lappend channels [list $x $chroma_floor [expr {$x + $ch}] [expr {$chroma_floor + $chh}]]
}
set ceiling [expr {$height - $m - $north_strip}]
if {$chroma_floor + $chh > $ceiling} {
    error "the chroma store reaches [format %.1f [expr {$chroma_floor + $chh}]] um, above the row port strip at $ceiling"
}

# LEFT CONTEXT
# Northwest corner, where the two row collectors meet, pins facing east.
lassign [size_of [lindex $left_context 0]] lw lh
set left_x [expr {$m + $west_strip}]
set left_y [expr {$ceiling - $lh}]
foreach inst $left_context index [lsearch -all $left_context *] {
    set x [expr {$left_x + $index * ($lw + $ch)}]
    put $inst $x $left_y MY
    lappend channels [list [expr {$x + $lw}] $left_y [expr {$x + $lw + $ch}] $ceiling]
}

# STRIP DELAY
# Halfway from the left context to the inner corner of the L, between the two deblocking filters.
lassign [size_of [lindex $strip_delay 0]] sw sh
set middle_x [expr {($left_x + 5 * ($lw + $ch) + $notch_x) / 2.0}]
set middle_y [expr {($left_y + $notch_y) / 2.0}]
set strip_x [expr {$middle_x - 1.5 * ($sw + $ch)}]
set strip_y [expr {$middle_y - $sh / 2.0}]
foreach inst $strip_delay index [lsearch -all $strip_delay *] {
    set x [expr {$strip_x + $index * ($sw + $ch)}]
    put $inst $x $strip_y MY
    lappend channels [list [expr {$x + $sw}] $strip_y [expr {$x + $sw + $ch}] [expr {$strip_y + $sh}]]
}

# CHECKS
proc inside_l {x0 y0 x1 y1} {
    lassign [outline] width height notch_x notch_y
    set m $::core_margin
    if {$x0 < $m - 1e-6 || $y0 < $m - 1e-6 || $x1 > $width - $m + 1e-6 || $y1 > $height - $m + 1e-6} { return 0 }
    expr {!($x1 > $notch_x - $m + 1e-6 && $y0 < $notch_y + $m - 1e-6)}
}
foreach box $placed {
    lassign $box name x0 y0 x1 y1
    if {![inside_l $x0 $y0 $x1 $y1]} {
        error "$name lies outside the core"
    }
    foreach other $placed {
        lassign $other other_name a0 b0 a1 b1
        if {$other_name ne $name && $x0 < $a1 - 1e-6 && $a0 < $x1 - 1e-6 && $y0 < $b1 - 1e-6 && $b0 < $y1 - 1e-6} {
            error "$name overlaps $other_name"
        }
    }
}

# CHANNELS
# Soft blockages keep global placement out of the pin channels, so that the router and the
# hold buffers in front of the SRAM inputs find room there later.
foreach box $channels {
    lassign $box x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
    $blockage setSoft
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

set report [open $build_dir/reports/2_macros.txt w]
foreach box $placed {
    lassign $box name x0 y0 x1 y1
    set inst [$block findInst $name]
    puts $report [format "%-48s %-18s %-3s %8.3f %8.3f %8.3f %8.3f" [string map {\\ {}} $name] \
                      [[$inst getMaster] getName] [$inst getOrient] $x0 $y0 $x1 $y1]
}
close $report

write_stage 2_macros
