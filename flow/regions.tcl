# Placement regions that put each unit's registers where the data flow wants them. The placer
# closes a region that holds cells to every other cell, so the regions serve only the first,
# quick placement, whose places the timing-driven placement then starts from. Fixing the
# members there instead crowded the rows around them beyond what the router could clear.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign [outline] width height notch_x notch_y
set m $core_margin

proc to_dbu {value} {
    expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# {x0 y0 x1 y1} in um around every instance whose name matches the pattern
proc extent_of {pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [string map {\\ {}} [$inst getName]]]} continue
        set b [$inst getBBox]
        set corners [lmap value [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]] { expr {double($value) / $dbu} }]
        if {$box eq ""} {
            set box $corners
        } else {
            lassign $box x0 y0 x1 y1
            lassign $corners a0 b0 a1 b1
            set box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
        }
    }
    if {$box eq ""} {
        error "nothing matches $pattern"
    }
    return $box
}

# {low high} along the edge of the pins whose names match the pattern
proc pin_span {pattern axis} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set values {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        set b [$bterm getBBox]
        lappend values [expr {double($axis eq "x" ? [$b xMin] : [$b yMin]) / $dbu}]
    }
    if {![llength $values]} {
        error "no pin matches $pattern"
    }
    list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set region_report {}
proc make_region {name box members} {
    global region_report
    set block [ord::get_db_block]
    lassign $box x0 y0 x1 y1
    if {![llength $members]} {
        error "region $name has no members"
    }
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
    set group [odb::dbGroup_create $region $name]
    foreach inst $members {
        $group addInst $inst
    }
    lappend region_report [format "%-16s %7.1f %7.1f %7.1f %7.1f %6d" $name $x0 $y0 $x1 $y1 [llength $members]]
}

# Free instances whose names start with one of the prefixes
proc members {prefixes} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# AHB-LITE
# The hclk side of the register block, its crossings included, sits at the west leg's south
# edge beside its pins, west of the luma store. The core side of each crossing stays free, so
# that it lands between the pins and the scheduler.
# Row port 0 keeps the west edge, so the region starts east of it.
lassign $ahb_region ahb_width ahb_height
set luma_box [extent_of {u_line_store.g_luma*.u_ram.u_macro}]
set ahb_x [expr {$m + $port_region_depth}]
set ahb_box [list $ahb_x $m [expr {min($ahb_x + $ahb_width, [lindex $luma_box 0] - $macro_channel)}] [expr {$m + $ahb_height}]]
# The core side of the configuration crossing joins the scheduler and that of the status
# crossing the row counters, whose counts it carries, so that each crossing, bounded to one
# core period without latency, spans the distance rather than the register stages around it.
set ahb_members {}
set configuration_core_side {}
set status_core_side {}
foreach inst [members u_ahb_regs.] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    set domain [clock_port $clock]
    set name [string map {\\ {}} [$inst getName]]
    if {$domain eq "hclk"} {
        lappend ahb_members $inst
    } elseif {$domain eq "core_clk" && [string first u_ahb_regs.u_status_cdc. $name] == 0} {
        lappend status_core_side $inst
    } elseif {$domain eq "core_clk"} {
        lappend configuration_core_side $inst
    }
}
make_region ahb_regs $ahb_box $ahb_members

# ROW PORTS AND COLLECTOR STATIONS
# Each station stands with its port register along the port's stretch of the edge, so that
# the link between them is short and the chain between stations carries the distance. The
# northwest corner is left to the skid buffer.
set corner_y [expr {$height - $m - $skid_region_size}]
set corner_x [expr {$m + $west_strip}]
foreach port {0 1 2 3} {
    lassign [pin_span row${port}_* y] low high
    set box [list $m [expr {max($m, $low)}] [expr {$m + $port_region_depth}] [expr {min($corner_y, $high)}]]
    make_region row_port_$port $box [members [list "g_port\[$port\]." "u_row_collect.g_station\[$port\]."]]
}
foreach port {4 5 6 7} {
    lassign [pin_span row${port}_* x] low high
    set box [list [expr {max($corner_x, $low)}] [expr {$height - $m - $port_region_depth}] \
                 [expr {min($width - $m - $east_strip, $high)}] [expr {$height - $m}]]
    make_region row_port_$port $box [members [list "g_port\[$port\]." "u_row_collect.g_station\[$port\]."]]
}

# PIPELINE FRONT
# The skid buffer of deblock_v takes the beats where the west and north chains meet.
set skid_box [list $m $corner_y $corner_x [expr {$height - $m}]]
make_region skid_buffer $skid_box [members u_deblock_v.skid_]

# SCHEDULER
# East of the left-context SRAMs and under the north ports, close to the corner where the
# chains meet and the event stations report the last beats.
lassign $scheduler_region scheduler_width scheduler_height
set left_box [extent_of {u_left_context.g_bank*.u_ram.u_macro}]
set scheduler_x [expr {[lindex $left_box 2] + $macro_channel}]
set scheduler_top [expr {$height - $m - $port_region_depth}]
set scheduler_box [list $scheduler_x [expr {$scheduler_top - $scheduler_height}] \
                       [expr {$scheduler_x + $scheduler_width}] $scheduler_top]
make_region scheduler $scheduler_box [concat [members u_scheduler.] $configuration_core_side]

# LINE-STORE ADDRESS STATION
# The read address fans out to the luma banks in the west leg and to the chroma banks in the
# upper arm. At the inner corner of the L the farthest bank of either group is about equally
# far, so the station there halves the longer of the two ways from the sequencer.
set station_box [list [expr {$notch_x - $m - $address_station_size}] [expr {$notch_y - $address_station_size}] \
                     [expr {$notch_x - $m}] $notch_y]
make_region address_station $station_box [members u_line_store.station_]

# OUTPUT STREAM AND ROW COUNTERS
# The output buffer lies along the notch's north-facing edge, under the deblocked-above SRAMs,
# where its pins are. The counters lie along the upper arm's east edge, and the slot-done event
# of the output buffer joins them, so that it stands between the stream and the counters of
# the upper rows.
set above_box [extent_of {u_line_store.g_above*.u_ram.u_macro}]
set stream_box [list [expr {$notch_x + $m}] [expr {$notch_y + $m}] [expr {$width - $m}] \
                    [expr {[lindex $above_box 1] - $macro_halo}]]
set counter_box [list [expr {$width - $m - $counter_region_width}] [lindex $stream_box 3] [expr {$width - $m}] [expr {$height - $m}]]
make_region row_counters $counter_box [concat [members {u_axis_out.slot_output_ u_row_counters.}] $status_core_side]
make_region axis_out $stream_box [members u_axis_out.]

set file [open $build_dir/reports/regions.txt w]
puts $file [format "%-16s %7s %7s %7s %7s %6s" region x0 y0 x1 y1 cells]
puts $file [join $region_report \n]
close $file

# Once the first placement has put the members, the regions go, so that the timing-driven
# placement may spread the logic and buffers around them freely. It starts from these places.
proc release_regions {} {
    set block [ord::get_db_block]
    set members 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            $group removeInst $inst
            incr members
        }
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
    }
    puts "released $members cells of the placement regions"
}
