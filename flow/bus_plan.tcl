set stage final
if {[info exists ::env(BUS_PLAN_STAGE)]} {
    set stage $::env(BUS_PLAN_STAGE)
}
set routed [expr {![regexp {^[1-8]_} $stage]}]
set ::clock_tree_built $routed
source flow/platform.tcl

set out $build_dir/reports/bus_plan.rst
if {[info exists ::env(BUS_PLAN_OUT)]} {
    set out $::env(BUS_PLAN_OUT)
}

# LAYOUT AT THE SLOW CORNER
# A routed stage is timed with its tree and extracted wires. A placed stage has neither, so
# its clocks are ideal and its wires estimated, which serves to compare placements.
read_stage $stage {slow}
if {$routed} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set source "the routed database $stage, with parasitics extracted from its wires"
} else {
    estimate_parasitics -placement
    set source "the placed database $stage, with ideal clocks and estimated wires"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# BUSES
# A segment is {label launch capture}, each end a list of cell or port patterns. Registers
# launch at CLK and capture at D, SRAMs launch at clk and capture at every other input, and
# clock gates capture at ENA.
proc station {index} {
    set patterns [list u_row_collect.g_station\[$index\].data_q* u_row_collect.station_header_q\[$index\]* \
                      u_row_collect.station_last_q\[$index\]*]
    # The first station of each chain has no port register.
    if {$index != 0 && $index != 7} {
        lappend patterns u_row_collect.g_station\[$index\].port_q*
    }
    return $patterns
}

proc collector {title ports} {
    set segments {}
    foreach port $ports {
        lappend segments [list "row$port pins to port $port" [list row${port}_valid row${port}_data*] \
                              [list g_port\[$port\].u_row_port.*]]
    }
    foreach port $ports {
        lappend segments [list "port $port to station $port" [list g_port\[$port\].u_row_port.*] [station $port]]
    }
    foreach from [lrange $ports 0 end-1] to [lrange $ports 1 end] {
        lappend segments [list "station $from to station $to" [station $from] [station $to]]
    }
    set last [lindex $ports end]
    lappend segments [list "station $last to the skid buffer" [station $last] {u_deblock_v.skid_q*}]

    set gates {}
    set registers {}
    set flags {}
    set events {}
    set counts {}
    foreach port $ports {
        lappend gates u_row_collect.g_station\[$port\].u_gate.u_icg
        lappend registers g_port\[$port\].u_row_port.*
        lappend flags g_port\[$port\].u_row_port.last_beat*
        lappend events u_row_collect.last_beat\[$port\]*
        lappend counts u_scheduler.received\[$port\]*
    }
    lappend segments [list "advance to the station gates" {u_deblock_v.skid_count_q*} $gates]
    lappend segments [list "port registers to last-beat flags" $registers $flags]
    lappend segments [list "last-beat flags to the event station" $flags $events]
    lappend segments [list "event station to received" $events $counts]
    list $title $segments
}

set buses {}
lappend buses [collector "West collector, ports 0 to 3" {0 1 2 3}]
lappend buses [collector "North collector, ports 7 to 4" {7 6 5 4}]

lappend buses {"Line-store address" {
    {"sequencer to address register" {u_deblock_v.tag_q*}
        {u_line_store.read_address_q* u_line_store.read_group_q* u_line_store.read_valid_q*}}
    {"address register to address station"
        {u_line_store.read_address_q* u_line_store.read_group_q* u_line_store.read_valid_q*}
        {u_line_store.station_*}}
    {"address station to luma banks" {u_line_store.station_*} {u_line_store.g_luma*.u_ram.u_macro}}
    {"address station to chroma banks" {u_line_store.station_*} {u_line_store.g_chroma*.u_ram.u_macro}}
}}

lappend buses {"Line-store read data" {
    {"luma banks to data station" {u_line_store.g_luma*.u_ram.u_macro} {u_line_store.luma_station_q*}}
    {"chroma banks to data station" {u_line_store.g_chroma*.u_ram.u_macro} {u_line_store.chroma_station_q*}}
    {"luma data station to deblock_h" {u_line_store.luma_station_q*} {u_deblock_h.above_q*}}
    {"chroma data station to deblock_h" {u_line_store.chroma_station_q*} {u_deblock_h.above_q*}}
}}

lappend buses {"Line-store write data" {
    {"deblock_h to luma write buffers" {u_deblock_h.next_q* u_left_context.fresh_luma_q*}
        {u_line_store.g_luma_pending*.data_q*}}
    {"luma write buffers to banks" {u_line_store.g_luma_pending*} {u_line_store.g_luma*.u_ram.u_macro}}
    {"deblock_h to chroma write buffers" {u_deblock_h.next_q* u_left_context.fresh_mix_q* u_line_store.even_chroma_q*}
        {u_line_store.g_chroma_pending*.data_q*}}
    {"chroma write buffers to banks" {u_line_store.g_chroma_pending*} {u_line_store.g_chroma*.u_ram.u_macro}}
}}

lappend buses {"Deblocked above" {
    {"read address to address station" {u_line_store.above_address_q* u_line_store.above_valid_q*}
        {u_line_store.above_station_address_q* u_line_store.above_station_valid_q*}}
    {"address station to banks" {u_line_store.above_station_address_q* u_line_store.above_station_valid_q*}
        {u_line_store.g_above*.u_ram.u_macro}}
    {"deblock_h to word register" {u_deblock_h.block_q* u_left_context.deferred_held_q*} {u_line_store.above_word_q*}}
    {"word register to write buffer" {u_line_store.above_word_q* u_line_store.first_keep_q* u_line_store.last_keep_q*}
        {u_line_store.above_write_data_q*}}
    {"write buffer to banks" {u_line_store.above_write_data_q* u_line_store.above_write_address_q*}
        {u_line_store.g_above*.u_ram.u_macro}}
    {"banks to data station" {u_line_store.g_above*.u_ram.u_macro} {u_line_store.above_station_q*}}
    {"data station to data register" {u_line_store.above_station_q*} {u_line_store.above_data_q*}}
    {"data register to line register" {u_line_store.above_data_q*} {u_line_store.above_line_q*}}
    {"line register to sao and left context" {u_line_store.above_line_q*} {u_sao.* u_left_context.*}}
}}

lappend buses {"Output stream" {
    {"sao to output buffer" {u_sao.sao_block_q*} {u_axis_out.buffer_q*}}
    {"output buffer to stream pins" {u_axis_out.buffer_q* u_axis_out.valid_q*}
        {m_axis_tdata* m_axis_tuser* m_axis_tlast m_axis_tvalid}}
    {"tready pin to output buffer" {m_axis_tready} {u_axis_out.*}}
}}

lappend buses {"Row counters" {
    {"slot done to counters" {u_axis_out.slot_output_*} {u_row_counters.*}}
    {"counters to ref_progress pins" {u_row_counters.ref_progress*} {ref_progress*}}
}}

lappend buses {"AHB-Lite and its crossings" {
    {"AHB-Lite pins to registers" {hsel haddr* htrans* hwrite hsize* hwdata* hready} {u_ahb_regs.*}}
    {"registers to AHB-Lite pins" {u_ahb_regs.*} {hrdata* hreadyout hresp irq}}
    {"START copy to handshake source" {u_ahb_regs.start_copy_q*} {u_ahb_regs.u_start_cdc.held_data_q*}}
    {"configuration crossing to core_clk" {u_ahb_regs.u_start_cdc.held_data_q*} {u_ahb_regs.u_start_cdc.dst_data*}}
    {"configuration request crossing" {u_ahb_regs.u_start_cdc.request_q*}
        {u_ahb_regs.u_start_cdc.u_request_sync.capture_q*}}
    {"handshake destination to pending configuration" {u_ahb_regs.u_start_cdc.dst_data*} {u_ahb_regs.pending_*}}
    {"pending configuration to scheduler" {u_ahb_regs.pending_*} {u_scheduler.*}}
    {"counts to status source" {u_row_counters.ref_progress*} {u_ahb_regs.u_status_cdc.held_data_q*}}
    {"status crossing to hclk" {u_ahb_regs.u_status_cdc.held_data_q*} {u_ahb_regs.u_status_cdc.dst_data*}}
    {"status request crossing" {u_ahb_regs.u_status_cdc.request_q*}
        {u_ahb_regs.u_status_cdc.u_request_sync.capture_q*}}
    {"status destination to FILTERED" {u_ahb_regs.u_status_cdc.dst_data*} {u_ahb_regs.filtered_q*}}
}}

# SEGMENT ENDS
# Each end gives its data pins, and a launch end also the clock pins or ports that the timer
# starts from.
proc ends {patterns side} {
    set clocks {}
    set data {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports]} {
            lappend clocks {*}$ports
            lappend data {*}$ports
            continue
        }
        set cells [get_cells -quiet $pattern]
        if {![llength $cells]} {
            error "no cell or port matches $pattern"
        }
        foreach cell $cells {
            set master [get_property $cell ref_name]
            foreach pin [get_pins -of_objects $cell] {
                set name [get_property $pin lib_pin_name]
                set direction [get_property $pin direction]
                if {[string match ICG* $master]} {
                    if {$side eq "capture" && $name eq "ENA"} {
                        lappend data $pin
                    }
                } elseif {[string match fake* $master]} {
                    if {$name eq "clk"} {
                        if {$side eq "launch"} { lappend clocks $pin }
                    } elseif {$side eq "launch" && $direction eq "output"} {
                        lappend data $pin
                    } elseif {$side eq "capture" && $direction eq "input"} {
                        lappend data $pin
                    }
                } elseif {$side eq "launch"} {
                    if {$name eq "CLK"} { lappend clocks $pin }
                    if {$direction eq "output"} { lappend data $pin }
                } elseif {$name eq "D"} {
                    lappend data $pin
                }
            }
        }
    }
    list $clocks $data
}

proc location {object} {
    global dbu
    if {[get_property $object is_port]} {
        set box [[sta::sta_to_db_port [get_ports [get_full_name $object]]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    lassign [sta::pin_location $object] x y       ;# metres
    list [expr {$x * 1e6}] [expr {$y * 1e6}]
}

proc centroid {objects} {
    set sum_x 0.0
    set sum_y 0.0
    foreach object $objects {
        lassign [location $object] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $objects]}] [expr {$sum_y / [llength $objects]}]
}

# ROUTED WIRE
# Length by layer of one net's wire segments, in um, with vias left out.
proc wire_by_layer {net} {
    global dbu wire_cache
    set name [$net getName]
    if {[info exists wire_cache($name)]} {
        return $wire_cache($name)
    }
    set lengths [dict create]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set shapes [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} continue
            dict incr lengths [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    set result [dict create]
    dict for {layer length} $lengths {
        dict set result $layer [expr {double($length) / $dbu}]
    }
    set wire_cache($name) $result
}

# MEASUREMENT
# The nets of a segment are those driven inside the cone between its ends: the fanout of
# the launch data pins that is also fanin of the capture pins.
proc measure {launch capture} {
    lassign [ends $launch launch] launch_clocks launch_data
    set capture_data [lindex [ends $capture capture] 1]

    set forward [dict create]
    foreach pin [get_fanout -from $launch_data] {
        dict set forward [get_full_name $pin] $pin
    }
    set backward [dict create]
    foreach pin [get_fanin -to $capture_data] {
        dict set backward [get_full_name $pin] $pin
    }
    set starts {}
    foreach object $launch_data {
        if {[dict exists $backward [get_full_name $object]]} {
            lappend starts $object
        }
    }
    set finishes {}
    foreach object $capture_data {
        if {[dict exists $forward [get_full_name $object]]} {
            lappend finishes $object
        }
    }
    if {![llength $starts] || ![llength $finishes]} {
        return {}
    }

    set drivers $starts
    dict for {name pin} $forward {
        if {![dict exists $backward $name]} continue
        set direction [get_property $pin direction]
        if {$direction eq "output" || ($direction eq "input" && [get_property $pin is_port])} {
            lappend drivers $pin
        }
    }
    set nets [dict create]
    foreach driver $drivers {
        foreach net [get_nets -quiet -of_objects $driver] {
            if {$net eq "" || [catch {get_full_name $net} net_name]} continue
            set db_net [[ord::get_db_block] findNet $net_name]
            if {$db_net ne "NULL"} {
                dict set nets [$db_net getName] $db_net
            }
        }
    }
    set layers [dict create]
    dict for {name net} $nets {
        dict for {layer length} [wire_by_layer $net] {
            if {![dict exists $layers $layer]} {
                dict set layers $layer 0.0
            }
            dict set layers $layer [expr {[dict get $layers $layer] + $length}]
        }
    }

    lassign [centroid $starts] launch_x launch_y
    lassign [centroid $finishes] capture_x capture_y
    set distance [expr {abs($launch_x - $capture_x) + abs($launch_y - $capture_y)}]
    set bits [expr {min([llength $starts], [llength $finishes])}]

    set worst {}
    foreach end [find_timing_paths -from $launch_clocks -to $finishes -path_delay max -scenes slow \
                     -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    if {$worst eq ""} {
        return {}
    }
    dict create bits $bits ends [list [llength $starts] [llength $finishes]] distance $distance layers $layers \
        timing [path_figures $worst]
}

# Arrival counts from the launch clock pin, or from the port for an input. Every max delay
# of the constraints ignores clock latency, so such a path starts at zero on its clock pin.
proc path_figures {end} {
    set start [get_property $end startpoint]
    set points [get_property $end points]
    if {[get_property $start is_port]} {
        set launch [get_property [lindex $points 0] arrival]
    } elseif {[$end is_path_delay]} {
        set launch 0.0
    } else {
        set clock_pin [get_pins -of_objects [get_property $start instance] -filter "is_register_clock==1"]
        if {[llength $clock_pin]} {
            set launch [get_property $clock_pin arrival_max_rise]
        } else {
            set launch [get_property [lindex $points 0] arrival]
        }
    }
    list [expr {[get_property $end arrival] - $launch}] [get_property $end slack] \
        [short_name [get_full_name $start]] [short_name [get_full_name [get_property $end endpoint]]]
}

# Register names without the synthesis suffix, and without the pin of a register.
proc short_name {name} {
    if {[regexp {^(.*)\$_[A-Z0-9_]+_/[A-Z]+$} $name -> base]} {
        return $base
    }
    return $name
}

proc layer_shares {layers} {
    set total [tcl::mathop::+ 0.0 {*}[dict values $layers]]
    if {$total == 0} {
        return "no wire"
    }
    set shares {}
    dict for {layer length} $layers {
        lappend shares [list $layer [expr {100.0 * $length / $total}]]
    }
    set words {}
    foreach share [lsort -real -decreasing -index 1 $shares] {
        lassign $share layer percent
        if {$percent < 5.0} continue
        lappend words [format "%s %.0f%%" $layer $percent]
    }
    join $words ", "
}

# TABLES
set missing {}
set tables {}
foreach bus $buses {
    lassign $bus title segments
    set rows {}
    foreach segment $segments {
        lassign $segment label launch capture
        set result [measure $launch $capture]
        if {![dict size $result]} {
            lappend missing $label
            lappend rows [list $label - - - "no path" - - -]
            continue
        }
        set layers [dict get $result layers]
        set bits [dict get $result bits]
        set length [expr {[tcl::mathop::+ 0.0 {*}[dict values $layers]] / $bits}]
        lassign [dict get $result timing] arrival slack start finish
        lappend rows [list $label $bits [format %.0f [dict get $result distance]] [format %.0f $length] \
                          [layer_shares $layers] [format %.0f $arrival] [format %.0f $slack] \
                          "``$start`` to ``$finish``"]
        puts [format "%-48s %4d of %4d bits %6.1f um %7.1f um/bit %7.1f ps %7.1f ps" $label \
                  {*}[dict get $result ends] [dict get $result distance] $length $arrival $slack]
    }
    lappend tables [list $title $rows]
}

file mkdir [file dirname $out]
set file [open $out w]
puts $file ".. Generated by flow/bus_plan.tcl from $source,"
puts $file "   timed at the slow corner. Edits are lost on the next run."
set header {Segment Bits {Distance (um)} {Wire per bit (um)} Layers {Arrival (ps)} {Slack (ps)} {Worst path}}
foreach table $tables {
    lassign $table title rows
    puts $file ""
    puts $file ".. list-table:: $title"
    puts $file "   :header-rows: 1"
    puts $file ""
    foreach row [linsert $rows 0 $header] {
        set first 1
        foreach cell $row {
            puts $file [expr {$first ? "   * - $cell" : "     - $cell"}]
            set first 0
        }
    }
}
close $file
puts "wrote $out"

if {[llength $missing]} {
    error "no timed path for: [join $missing {, }]"
}
