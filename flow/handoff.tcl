set ::clock_tree_built 1
source flow/platform.tcl
read_stage final {slow fast}
set_propagated_clock [all_clocks]
set handoff $build_dir/handoff
file mkdir $handoff

# ABSTRACT
# Every layer up to M7 is blocked over the die, so that the top routes across the block on M8
# and M9 alone, which the block uses for its supply.
write_abstract_lef -bloat_occupied_layers $handoff/ilf.lef

# NETLIST
set physical_only {}
foreach pattern {TAPCELL_* FILLER*} {
    lappend physical_only {*}[lmap cell [get_lib_cells */$pattern] { get_name $cell }]
}
write_verilog -remove_cells [lsort -unique $physical_only] $handoff/ilf.v

# CONSTRAINTS
# The constraints as timed, with the port budgets tied to their reference registers.
write_sdc $handoff/ilf.sdc

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {slow fast} {
    write_spef $handoff/ilf_$corner.spef
}
