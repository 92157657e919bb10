# MODE
# Sign-off sets SIGNOFF_MODE to func or shift. The layout flow sets neither, so scan_en
# stays free there and the shift paths get hold repair too.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}

# Port budgets count from the mean clock arrival at the registers, which sign-off's helper
# finds once the tree is built. Without it the budgets would quietly count from the clock's
# edge, so a missing helper stops every tool that reads these constraints.
set sdc_helper /opt/signoff/sdc.tcl
if {[info exists ::env(SDC_HELPER)]} {
    set sdc_helper $::env(SDC_HELPER)
}
if {![file readable $sdc_helper]} {
    error "constraints: the sign-off SDC helper $sdc_helper is missing"
}
source $sdc_helper

# CLOCKS
# Times are in ps and loads in fF, the units of the kit's libraries.
set core_period 952
set ahb_period 2500
if {$mode eq "shift"} {
    set core_period 10000
    set ahb_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name hclk -period $ahb_period [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM models have typical views only, so their own delays carry 10% each way.
foreach macro {fakeram7_256x32 fakeram_256x64 fakeregfile_64x64} {
    set view [get_lib_cells -quiet */$macro]
    if {[llength $view]} {
        set_timing_derate -cell_delay -early 0.90 $view
        set_timing_derate -cell_delay -late 1.10 $view
    }
}

# TEST CONTROLS
if {$mode eq "shift"} {
    # Shift mode bypasses the reset synchronizers and opens the clock gates. scan_en is left
    # free, so that its tree to the scan enables is timed from the tester (SCAN below).
    set_case_analysis 1 [get_ports test_mode]
} elseif {$mode eq "func"} {
    # Functional mode holds the scan mux on the data path and the reset bypass off.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # test_mode is static in both modes, and its paths at the functional clock would only mislead
    # repair, so the layout flow holds it off too and leaves scan_en alone free.
    set_case_analysis 0 [get_ports test_mode]
}

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ROW PORTS
set row_inputs [get_ports {row*_valid row*_data[*]}]
set row_outputs [get_ports row*_ready]
set core_ports [at_mean_arrival core_clk]
set row_budget [expr {$mode eq "shift" ? 1000 : 430}]
set_input_delay {*}$core_ports -max $row_budget $row_inputs
set_input_delay {*}$core_ports -min 0 $row_inputs
set_output_delay {*}$core_ports -max $row_budget $row_outputs
set_output_delay {*}$core_ports -min 0 $row_outputs

# OUTPUT STREAM
set stream_outputs [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tuser[*] m_axis_tlast m_axis_tvalid}]
set stream_budget [expr {$mode eq "shift" ? 1000 : 380}]
set_input_delay {*}$core_ports -max $stream_budget [get_ports m_axis_tready]
set_input_delay {*}$core_ports -min 0 [get_ports m_axis_tready]
set_output_delay {*}$core_ports -max $stream_budget $stream_outputs
set_output_delay {*}$core_ports -min 0 $stream_outputs

# ROW COUNTERS
set counter_budget [expr {$mode eq "shift" ? 1000 : 520}]
set_output_delay {*}$core_ports -max $counter_budget [get_ports {ref_progress*[*]}]
set_output_delay {*}$core_ports -min 0 [get_ports {ref_progress*[*]}]

# AHB-LITE
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set ahb_ports [at_mean_arrival hclk]
set ahb_budget [expr {$mode eq "shift" ? 1000 : 1200}]
set_input_delay {*}$ahb_ports -max $ahb_budget $ahb_inputs
set_input_delay {*}$ahb_ports -min 0 $ahb_inputs
set_output_delay {*}$ahb_ports -max $ahb_budget $ahb_outputs
set_output_delay {*}$ahb_ports -min 0 $ahb_outputs

# SCAN
# Chains 0 to 14 run on core_clk and chain 15 on hclk.
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                          scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set scan_budget [expr {$mode eq "shift" ? 1000 : 430}]
set_input_delay {*}$core_ports -max $scan_budget $core_scan
set_input_delay {*}$core_ports -min 0 $core_scan
set_output_delay {*}$core_ports -max $scan_budget $core_scan_out
set_output_delay {*}$core_ports -min 0 $core_scan_out
set_input_delay {*}$ahb_ports -max $ahb_budget [get_ports {scan_in[15]}]
set_input_delay {*}$ahb_ports -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ahb_ports -max $ahb_budget [get_ports {scan_out[15]}]
set_output_delay {*}$ahb_ports -min 0 [get_ports {scan_out[15]}]

# The tester changes scan_en within the shift budget after a clock edge, and the enable
# tree must settle before the next edge, the capture edge included. Sign-off times that in
# shift mode at 10 ns. The layout flow times scan_en for hold alone, because its setup at
# the functional period made repair spend effort on the enable tree.
if {$mode eq "shift"} {
    set_input_delay {*}$core_ports -max $scan_budget [get_ports scan_en]
    set_input_delay {*}$core_ports -min 0 [get_ports scan_en]
    set_input_delay {*}$ahb_ports -max $scan_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$ahb_ports -min 0 -add_delay [get_ports scan_en]
} elseif {$mode eq "flow"} {
    set_input_delay {*}$core_ports -min 0 [get_ports scan_en]
    set_input_delay {*}$ahb_ports -min 0 -add_delay [get_ports scan_en]
}

# RESETS
# Both resets are asynchronous at the pins and reach the flops only through reset_sync,
# or through its test bypass, so each keeps a bound of one period of its own clock.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay $ahb_period -ignore_clock_latency -from [get_ports hresetn]
# Hold has no meaning for an asynchronous input, so we drop it on the reset pins.
set_false_path -hold -from [get_ports {core_rst_n hresetn}]

# CLOCK CROSSINGS
# core_clk and hclk are asynchronous, and every crossing ends in a sync_2ff, reset_sync or handshake_cdc.
# We bound each crossing to the core period, so that handshake data settles before its request is seen.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Hold between asynchronous clocks is not defined, so we drop it on the same crossings.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
