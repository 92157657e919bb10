set ::clock_tree_built 1
source flow/platform.tcl
read_stage final {slow fast}
set_propagated_clock [all_clocks]
set handoff $build_dir/handoff
file mkdir $handoff/work

# ABSTRACT
# Every layer that the block uses is blocked over it. The router blocks the whole bounding
# box, notch included, so each such rectangle is split into the west leg and the upper arm
# of the L, which leaves the notch to the frame-store writer. The technology LEF has no
# OVERLAP layer to state the outline itself.
write_abstract_lef -bloat_occupied_layers $handoff/work/ilf_box.lef
lassign [outline] width height notch_x notch_y
set file [open $handoff/work/ilf_box.lef]
set text [read $file]
close $file
set box [format {RECT  0 0 %g %g ;} $width $height]
set leg [format {RECT  0 0 %g %g ;} $notch_x $height]
set arm [format {RECT  0 %g %g %g ;} $notch_y $width $height]
set pieces 0
set lines {}
foreach line [split $text \n] {
    if {[string trim $line] eq $box} {
        regexp {^\s*} $line indent
        lappend lines $indent$leg $indent$arm
        incr pieces
    } else {
        lappend lines $line
    }
}
if {!$pieces} {
    error "the abstract has no obstruction over the whole box, so the notch was not cut out"
}
set file [open $handoff/ilf.lef w]
puts -nonewline $file [join $lines \n]
close $file

# NETLIST
# Taps and fill have no Liberty view, so they are found by their masters.
set physical_only {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER)} $master]} {
        dict set physical_only $master 1
    }
}
write_verilog -remove_cells [dict keys $physical_only] $handoff/ilf.v

# CONSTRAINTS
# The constraints as timed, with the port budgets tied to their reference registers.
write_sdc $handoff/ilf.sdc

# PARASITICS
# The kit has one set of extraction rules, so every corner gets the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow typical fast} {
    write_spef $handoff/ilf_$corner.spef
}
