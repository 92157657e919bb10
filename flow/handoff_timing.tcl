set ::clock_tree_built 1
source flow/platform.tcl
set corner $::env(HANDOFF_CORNER)
set handoff $build_dir/handoff

# CORNER VIEWS
# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
read_corner_views [list $corner]
read_db $build_dir/final.odb

# CONSTRAINTS WITHOUT DRIVERS
# The model would count the input driver of the constraints into every arc, and the top
# brings its own drivers.
set file [open constraints/ilf.sdc]
set text [read $file]
close $file
regsub -all -line {^set_driving_cell .*$} $text {} text
set abstract_sdc $handoff/work/ilf_no_drivers.sdc
file mkdir [file dirname $abstract_sdc]
set file [open $abstract_sdc w]
puts -nonewline $file $text
close $file
read_sdc $abstract_sdc
set_propagated_clock [all_clocks]
read_spef $handoff/ilf_$corner.spef

write_timing_model -library_name ilf_$corner -cell_name ilf -corner $corner $handoff/ilf_$corner.lib
