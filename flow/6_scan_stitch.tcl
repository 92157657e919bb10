source flow/platform.tcl
read_stage 5_scan_swap

source flow/regions.tcl

# FIRST PLACEMENT
# A quick placement without timing gives the flops the places by which the chains are cut.
global_placement -skip_io -density $stitch_density
detailed_placement
release_regions

source flow/spares.tcl

set domains [dict create core_clk {} hclk {}]
set unclocked {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        lappend unclocked [$inst getName]
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend domains $port [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops reach neither clock port, such as [lindex $unclocked 0]"
}

# ORDER BY PLACE
# Flops are taken in bands of ten microns, west to east and back, so that each chain covers
# one compact area and the shift wires stay short.
proc serpentine {flops} {
    set band 10.0
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row [expr {int($y / $band)}]
        lappend keyed [list [expr {$row * 1e6 + ($row % 2 ? -$x : $x)}] $inst]
    }
    lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }
}

# A synchronizer's first stage must feed only its second stage, so no chain ends on one.
# A flop counts as such when a register of the other clock reaches its data pin through at
# most three gates, which also takes in the words that a handshake carries across.
proc clock_of {inst} {
    global clock_cache
    if {![info exists clock_cache($inst)]} {
        set clock_cache($inst) [clock_port [$inst findITerm CLK]]
    }
    return $clock_cache($inst)
}
proc foreign_fed {inst clock} {
    set nets [list [[$inst findITerm D] getNet]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {[$driver findITerm CLK] ne "NULL" && ![[$driver getMaster] isBlock]} {
                    if {[clock_of $driver] ne $clock} { return 1 }
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend next [$input getNet] }
                }
            }
        }
        set nets $next
    }
    return 0
}
proc safe_end {chain clock} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $chain $index]
        if {![foreign_fed $inst $clock]} {
            return [concat [lreplace $chain $index $index] [list $inst]]
        }
    }
    error "every flop of a chain on $clock takes data from the other clock"
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[string map {\\ {}} [$inst getName]]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "the netlist has no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

# STITCHING
set chains {}
set first_chain 0
foreach {clock count} [list core_clk $core_chains hclk $ahb_chains] {
    set order [serpentine [dict get $domains $clock]]
    set total [llength $order]
    for {set part 0} {$part < $count} {incr part} {
        set from [expr {$part * $total / $count}]
        set to [expr {($part + 1) * $total / $count - 1}]
        set chain [safe_end [lrange $order $from $to] $clock]
        set index [expr {$first_chain + $part}]
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $chain {
            [$inst findITerm SI] connect $previous
            set previous [output_net $inst]
        }
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set tied [$scan_out getNet]
        if {$tied ne "NULL"} {
            $scan_out disconnect
            foreach iterm [$tied getITerms] {
                if {[string match TIE* [[[$iterm getInst] getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        $scan_out connect $previous
        lappend chains [list $index $clock $chain]
    }
    incr first_chain $count
}

# CHAIN LIST
# One line a flop: chain, position from scan_in, clock and instance. The testbench and the
# flow checks read it.
set list [open $build_dir/scan_chains.txt w]
set report [open $build_dir/reports/6_scan_stitch.txt w]
puts $report [format "%-6s %-9s %6s" chain clock flops]
foreach entry $chains {
    lassign $entry index clock chain
    puts $report [format "%-6d %-9s %6d" $index $clock [llength $chain]]
    foreach inst $chain position [lsearch -all $chain *] {
        puts $list "$index $position $clock [string map {\\ {}} [$inst getName]]"
    }
}
close $list
close $report

write_stage 6_scan_stitch
