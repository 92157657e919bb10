source flow/platform.tcl
read_stage 4_pdn

# SCAN FLOPS
# Every rising-edge flop without a reset becomes the scan flop of the same drive. The cells
# are replaced by hand, because the stock replacement crashes on this kit. The new cell keeps
# the name, place and nets, so that checks that pair registers by name still find it.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "the netlist has no scan_en net"
}
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [$master getName] -> kind flavour]} {
        if {[regexp {^DFF} [$master getName]]} {
            dict incr kept [$master getName]
        }
        continue
    }
    if {![dict exists $scan_swap $kind]} {
        dict incr kept [$master getName]
        continue
    }
    set new_master [$db findMaster [dict get $scan_swap $kind]$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

set report [open $build_dir/reports/5_scan_swap.txt w]
puts $report "swapped to scan flops  $swapped"
dict for {cell count} $kept {
    puts $report [format "kept %-28s %d" $cell $count]
}
close $report

write_stage 5_scan_swap
