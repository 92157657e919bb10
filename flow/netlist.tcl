source flow/platform.tcl

set stage $::env(STAGE)
set out $::env(OUT)

# The netlist needs neither the libraries nor the constraints.
read_db $build_dir/$stage.odb

# Taps and fill have no Liberty view, so they are found by their masters.
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $master]} {
        dict set physical_only $master 1
    }
}

file mkdir [file dirname $out]
write_verilog -remove_cells [dict keys $physical_only] $out
