# Maps a small block of new logic onto the cell kinds that the spare clusters hold.
if {[llength $argv] < 4} {
    error "usage: gatesyn tools/spare_logic.tcl OUT_NETLIST TOP KINDS SOURCES..."
}
lassign $argv out_netlist top kinds
set sources [lrange $argv 3 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set_thread_count 1

# Typical RVT views, the flavour of the spares
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_RVT_TT_nldm_211120.lib.gz
}

# Only the gate kinds of a cluster
set_dont_use {*}
unset_dont_use [lmap kind $kinds { string cat $kind _ASAP7_75t_R }]

read_rtl -top $top {*}$sources
synthesize -effort medium
report_cell_usage
write_netlist $out_netlist
