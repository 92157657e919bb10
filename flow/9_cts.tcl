source flow/platform.tcl
source flow/report.tcl
read_stage 8_detail_place {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK WIRES
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# SRAM CLOCK PINS
# The SRAM clock pins are taken off the clock before the tree is built and joined to it
# afterwards, so that their arrival is set below and not by the tree builder's balancing.
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {clk rclk wclk} {
        set iterm [$inst findITerm $name]
        if {$iterm eq "NULL"} continue
        lappend sram_pins [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# TREES
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -max_slew $clock_max_slew

# SRAMS ON THE REGISTER TREE
# Each SRAM clock pin gets a buffer beside it, fed from a tree net some levels above the
# nearest register leaf under no clock gate. The SRAM buffers on one such net share a trunk
# buffer beside that net's driver, so that the long wires to the SRAMs stay off the tree,
# whose registers near the SRAMs they made late. The SRAMs are then clocked ahead of their
# registers. That takes setup from the write paths, which have about 200 ps to spare, and
# saves hold buffers in front of the SRAM pins.
proc register_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        set registers 0
        set driver ""
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal]} { lappend nets [$output getNet] }
                }
            } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
                incr registers
            }
        }
        if {$registers && $driver ne ""} {
            lappend leaves [list $driver {*}[$driver getLocation]]
        }
    }
    return $leaves
}

proc pin_of {iterm} {
    get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"
}

set leaves_of [dict create]
set feed_pins [dict create]
foreach pair $sram_pins {
    lassign $pair iterm root
    if {![dict exists $leaves_of $root]} {
        dict set leaves_of $root [register_leaves $root]
    }
    lassign [$iterm getAvgXY] found x y
    set driver ""
    set distance Inf
    foreach leaf [dict get $leaves_of $root] {
        lassign $leaf inst leaf_x leaf_y
        set length [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$length < $distance} {
            set driver $inst
            set distance $length
        }
    }
    if {$driver eq ""} {
        error "[[$iterm getInst] getName] finds no leaf of the register tree"
    }
    set buffer_cell [[$driver getMaster] getName]
    for {set level 0} {$level < $sram_clock_levels} {incr level} {
        set feed [[$driver findITerm A] getNet]
        set upper [lmap other [$feed getITerms] { expr {[$other isOutputSignal] ? [$other getInst] : [continue]} }]
        if {![llength $upper]} break
        set driver [lindex $upper 0]
    }
    dict lappend feed_pins [$feed getName] $iterm
    set feed_driver([$feed getName]) [list $driver $buffer_cell]
    $iterm connect $feed
}

set sram_buffers 0
dict for {feed pins} $feed_pins {
    lassign $feed_driver($feed) driver buffer_cell
    set inputs {}
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        set box [[$iterm getInst] getBBox]
        set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
        set location [list [expr {double($x) / $dbu + 2.0 * $side}] [expr {double($y) / $dbu}]]
        set near [insert_buffer -buffer_cell $buffer_cell -load_pins [pin_of $iterm] -location $location \
                      -buffer_name sram_clock_buffer -net_name sram_clock]
        lappend inputs [pin_of [$near findITerm A]]
        incr sram_buffers
    }
    lassign [$driver getLocation] driver_x driver_y
    insert_buffer -buffer_cell $buffer_cell -load_pins $inputs \
        -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
        -buffer_name sram_clock_trunk -net_name sram_clock_trunk
    incr sram_buffers
}

# A trunk can span the die when SRAMs far apart share a feed net, and the tree builder
# buffers no net that is added after it.
repair_clock_nets

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/ilf.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup binds at the slow corner. Hold is repaired at both, and the SRAM inputs need about
# 50 ps of it at each. The delay cells, barred elsewhere with the other thin cells, give
# hold three times the delay of a buffer for the same area.
repair_design
repair_timing -setup

# ROW INPUT DELAY CELLS
# A row input must still be stable at its register once the tree's 5% derates have spread
# the early and late clock arrivals, about 40 ps apart. Its port buffer becomes a delay cell
# wherever setup has room for one, which saves a hold cell on most row inputs.
set delay_cells 0
foreach port [get_ports {row*_data[*] row*_valid}] {
    set bterm [$block findBTerm [get_full_name $port]]
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match BUFx2_* [[$inst getMaster] getName]]} continue
        set output [get_pins [$inst getName]/Y]
        if {[get_property $output slack_max] < $delay_cell_setup_room} continue
        replace_cell [get_cells [$inst getName]] $row_input_delay_cell
        incr delay_cells
    }
}

unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin_tree
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
set extra [list "sram clock buffers" $sram_buffers "row input delay cells" $delay_cells]
foreach clock {core_clk hclk} {
    lappend extra "$clock port skew" [format "%.1f ps" [port_register_skew $clock]]
}
write_stage_report 9_cts $extra
report_clock_latency > $build_dir/reports/9_cts_clocks.txt
report_clock_skew >> $build_dir/reports/9_cts_clocks.txt

write_stage 9_cts
