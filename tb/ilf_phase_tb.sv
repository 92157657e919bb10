// Step phase at every soft reset of the bench, read inside the block.
`timescale 1ns/1ps
`ifndef ILF_STEP_PHASE
`define ILF_STEP_PHASE u_bench.dut.u_deblock_v.phase
`endif
`ifndef ILF_CORE_RESET
`define ILF_CORE_RESET u_bench.dut.u_deblock_v.rst_n
`endif
module ilf_phase_tb;
  import ilf_tb_pkg::*;

  ilf_tb u_bench ();

  // SIGNALS OF THE BLOCK
  logic core_clk;
  logic core_reset_n;
  int   phase;

  assign core_clk = u_bench.core_clk;
  assign core_reset_n = `ILF_CORE_RESET;
  assign phase = int'(`ILF_STEP_PHASE);

  initial
    if ($test$plusargs("test=soft_reset_sweep")) begin
      coverage_name = "soft reset start in step phase";
      coverage_bins = STEP_CYCLES;
    end

  // RESET STARTS
  // The edge after the one that lowers the core domain's reset is the first at which its logic is reset, and the
  // phase seen there is the one that the reset cut short.
  logic       reset_before = 1'b1;
  int         edges = 0;
  logic [7:0] port_beats;
  logic       output_beat;

  always @(posedge core_clk) begin
    if (edges < 1000)
      edges++;
    if (reset_before === 1'b1 && core_reset_n === 1'b0 && u_bench.core_rst_n === 1'b1) begin
      if (phase < 0 || phase >= STEP_CYCLES)
        fail($sformatf("soft reset at cycle %0d starts in phase %0d of a %0d-cycle step", u_bench.cycle, phase,
                       STEP_CYCLES));
      else
        coverage_hits[phase]++;
      if (u_bench.sweep_index >= 0)
        $display("phase: soft reset %0d, aimed at offset %0d, starts in phase %0d of %0d at cycle %0d",
                 u_bench.sweep_index, u_bench.sweep_target, phase, STEP_CYCLES, u_bench.cycle);
      else
        $display("phase: soft reset at cycle %0d starts in phase %0d of %0d", u_bench.cycle, phase, STEP_CYCLES);
    end

    // A beat taken at an edge with the domain in reset would be lost without a trace at the ports.
    port_beats = u_bench.row_valid & u_bench.row_ready;
    output_beat = u_bench.m_axis_tvalid && u_bench.m_axis_tready;
    if (edges > 2 && core_reset_n === 1'b0 && (port_beats != 8'd0 || output_beat))
      fail($sformatf({"cycle %0d: a port accepted a transfer while the core domain is in reset ",
                      "(row-port beats %b, output beat %b)"}, u_bench.cycle, port_beats, output_beat));
    reset_before = core_reset_n;
  end

endmodule
