# PLATFORM
set platform $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set macro_masters {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64}
set vt_flavours {RVT LVT SLVT}

# FLOORPLAN
set target_utilization 0.60
set box_aspect 1.2                ;# bounding box width over height
set notch_width_share 0.4         ;# southeast notch for the frame-store writer
set notch_height_share 0.5
set core_margin 1.08              ;# four rows between die and core
# Bounding box {width height} fixed at RTL freeze, so that later netlists keep the
# outline. Empty, the outline grows from the synthesized cell area.
set frozen_outline {284.58 237.06}

# MACROS
set macro_channel 4.0             ;# routing and hold-buffer room on each macro's pin side
set macro_halo 0.54               ;# rows cut back around macros
set macro_tier_gap 0.54           ;# between stacked SRAMs, so that their edge pins can be reached
set west_strip 30.0               ;# row ports 0-3 and the AHB-Lite slave, west of the luma store
set north_strip 13.0              ;# row ports 4-7 along the north edge
set east_strip 10.0               ;# row counters along the upper arm's east edge
set notch_strip 10.0              ;# output stream along the notch's north-facing edge

# TAPS
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25               ;# sign-off allows 30 um from a tap along both wells

# PINS
set pin_layer_vertical_edges M4
set pin_layer_horizontal_edges M5
set pin_corner_keepout 2.0
set pin_width 0.024
set pin_length 0.084
set notch_pin_gap 0.1             ;# pins touching the notch edge are router shorts

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M4-M7

# POWER GRID
set rail_width 0.018
set rail_strap_width 0.12         ;# M5
set rail_strap_pitch 10.8
set strap_width 1.2
set strap_pitch_m8 5.4            ;# twice the stacks down to M5, since each holds five rows of cuts (M6.W.2)
set strap_pitch_m9 21.6
set macro_strap_width 0.12
set macro_strap_pitch 2.0

# SCAN
set core_chains 15
set ahb_chains 1
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# SPARE CELLS
# Clusters for metal-only changes, on a grid over the standard-cell area and a finer one over
# the register unit and the control units. Each cluster is one row, 6.6 um wide.
set spare_cells 1
set spare_prefix spare_
set spare_pitch 10.8
set spare_pitch_control 5.4
set spare_kinds {NAND2x1 2 NOR2x1 2 INVx1 2 BUFx2 1 AOI22x1 1 OAI22x1 1 XOR2x1 1 TIEHIx1 1 TIELOx1 1 SDFHx1 2}

# PLACEMENT
set place_density 0.62
set stitch_density 0.62

# PLACEMENT REGIONS
# The regions are closed to other cells in the first placement, so each is two to four times
# the area of its members and the whole leaves room for the rest.
set ahb_region {30.0 30.0}        ;# hclk side of the register block, at the west leg's south edge
set port_region_depth 20.0        ;# ports with their stations, from the west and north edges
set skid_region_size 35.0         ;# skid buffer of deblock_v in the northwest corner, west strip wide
set scheduler_region {40.0 25.0}  ;# east of the left-context SRAMs, under the north ports
set address_station_size 20.0     ;# line-store address station, at the inner corner of the L
set counter_region_width 5.0      ;# row counters along the upper arm's east edge

# CLOCK TREE
set clock_wire_layer M5           ;# tree wires are estimated at M5's 19 ohm/um, not the platform's 51
set clock_buffers {BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40             ;# ps; sign-off holds port registers to 47.6 ps of the mean
set clock_max_slew 50             ;# ps at SS, for 60 ps at TT
set sram_clock_levels 6           ;# tree levels above the nearest register leaf that feed the SRAM clocks
set hold_margin_tree 0            ;# ps kept at the clock tree, where the wires are still estimates
set hold_margin 5                 ;# ps kept from global routing on, at both corners
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set row_input_delay_cell HB4xp67_ASAP7_75t_R
set delay_cell_setup_room 150     ;# ps of setup slack that a row input needs to take a delay cell

# ROUTING
set filler_cells {}
foreach flavour {R L SL} {
    lappend filler_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# ECO
set eco_hold_margin 10            ;# ps at both corners, against sign-off's extraction
set eco_slew_margin 10            ;# percent of the Liberty limit
