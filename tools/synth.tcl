if {[llength $argv] < 3} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..."
}
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set threads 4
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# LIBRARIES
# RVT comes first, since the first library sets the units and the default flavour.
foreach vt {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    foreach group {AO OA SIMPLE} {
        read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
    }
}
# The SRAM views are in ns and pF, so they go last.
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_liberty $lib_dir/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, and scan flops and clock gates only come in
# by the scan swap and by the RTL wrappers.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG*}

# SLVT is held to 28% of the cells. A leakage price of 0.15 in place of 0.04 took the
# SLVT share of the netlist from 4.3% to 2.1% for 0.04% more area, and keeps room for
# the repair steps of the layout as the filters grow.
set_layout_estimate -figures {leak_price 0.15}

# REGISTERS
# Registers keep their names, values and polarity, so that sign-off's RTL check and
# the equivalence checker can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The level's defines, such as ILF_LANES=8, come as NAME=VALUE words.
set defines {}
if {[info exists ::env(RTL_DEFINES)]} {
    foreach define $::env(RTL_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top ilf {*}$defines {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# The reset synchronizers' test bypass gates stay as instantiated, so that the raw
# resets reach no other logic.
set_dont_touch [get_cells *.u_test_bypass]

synthesize -effort medium -stages $out_dir/synth_stages

report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_paths.txt
write_netlist $out_dir/synth.v
