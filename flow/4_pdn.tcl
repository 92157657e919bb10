source flow/platform.tcl
read_stage 3_pins

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, thin M5 straps that pick up every rail, and the main straps on M8 and
# M9, joined by via stacks. The supply pins of the block are the M9 straps. Short rows in the
# SRAM pin channels get extra M5 straps from pdngen's channel repair.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -pitch $rail_strap_pitch -offset [expr {$rail_strap_pitch / 4}]
add_pdn_stripe -grid core -layer M8 -width $strap_width -pitch $strap_pitch_m8 -offset [expr {$strap_pitch_m8 / 4}]
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch_m9 -offset [expr {$strap_pitch_m9 / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Cuts from M5 up and between M8 and M9 stand 114 nm apart, since the default pitch breaks
# the spacing rules of V6 and V8. A stack from M5 to M8 takes at most five rows of cuts,
# because its M6 landing across a whole M8 strap stood 1.19 um tall, over the 0.64 um that
# M6 allows across its direction (M6.W.2).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.114 -max_rows 5
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins run east to west on M4. Short M5 straps over each macro pick them
# up and reach the M8 straps that cross it.
define_pdn_grid -name sram -macro -voltage_domains CORE -cells {fakeram.* fakeregfile.*}
add_pdn_stripe -grid sram -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}]
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -max_rows 5

pdngen
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage 4_pdn
