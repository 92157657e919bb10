// Four-state reset check: every control output of ilf must be known once both resets have been applied.
`timescale 1ns/1ps

module reset_x_tb;

  // CLOCKS AND RESETS
  localparam realtime CORE_PERIOD = 0.952;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam int CORE_RESET_EDGES = 16;
  localparam int HCLK_RESET_EDGES = 4;
`ifdef ILF_LANES
  localparam int LANES = `ILF_LANES;
`else
  localparam int LANES = 16;
`endif

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  // PORTS
  logic         row_valid [8];
  logic [271:0] row_data [8];
  logic         row_ready [8];
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic [23:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [15:0]  ref_progress [8];
  logic         hsel = 1'b0;
  logic [11:0]  haddr = 12'd0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = 32'd0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [15:0]  scan_out;

  initial
    for (int n = 0; n < 8; n++) begin
      row_valid[n] = 1'b0;
      row_data[n] = '0;
    end

  // The block is the only subordinate on the bus.
  assign hready = hreadyout;

  ilf dut (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .core_rst_n   (core_rst_n),
    .hresetn      (hresetn),
    .row0_valid   (row_valid[0]),
    .row0_data    (row_data[0]),
    .row0_ready   (row_ready[0]),
    .row1_valid   (row_valid[1]),
    .row1_data    (row_data[1]),
    .row1_ready   (row_ready[1]),
    .row2_valid   (row_valid[2]),
    .row2_data    (row_data[2]),
    .row2_ready   (row_ready[2]),
    .row3_valid   (row_valid[3]),
    .row3_data    (row_data[3]),
    .row3_ready   (row_ready[3]),
    .row4_valid   (row_valid[4]),
    .row4_data    (row_data[4]),
    .row4_ready   (row_ready[4]),
    .row5_valid   (row_valid[5]),
    .row5_data    (row_data[5]),
    .row5_ready   (row_ready[5]),
    .row6_valid   (row_valid[6]),
    .row6_data    (row_data[6]),
    .row6_ready   (row_ready[6]),
    .row7_valid   (row_valid[7]),
    .row7_data    (row_data[7]),
    .row7_ready   (row_ready[7]),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ref_progress0(ref_progress[0]),
    .ref_progress1(ref_progress[1]),
    .ref_progress2(ref_progress[2]),
    .ref_progress3(ref_progress[3]),
    .ref_progress4(ref_progress[4]),
    .ref_progress5(ref_progress[5]),
    .ref_progress6(ref_progress[6]),
    .ref_progress7(ref_progress[7]),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_in      (16'd0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_out     (scan_out)
  );

  // UNKNOWN VALUES
  // Each output is named once when it is first seen unknown, and every later sample is counted.
  int unknown_count = 0;
  string reported [string];

  function automatic void check_known(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    mask = width >= 32 ? '1 : (32'd1 << width) - 32'd1;
    if ($isunknown(value & mask)) begin
      unknown_count++;
      if (!reported.exists(name)) begin
        reported[name] = "";
        $display("XCHECK unknown: %s = %b at %0.3f ns", name, value & mask, $realtime);
      end
    end
  endfunction

  // OUTPUT MONITORS
  // Outputs are sampled at the falling edge of their clock, half a cycle clear of the edges that move them.
  logic core_watch = 1'b0;
  logic hclk_watch = 1'b0;
  int   core_samples = 0;
  int   hclk_samples = 0;

  always @(negedge core_clk)
    if (core_watch) begin
      core_samples++;
      for (int n = 0; n < 8; n++) begin
        check_known($sformatf("row%0d_ready", n), 32'(row_ready[n]), 1);
        check_known($sformatf("ref_progress%0d", n), 32'(ref_progress[n]), 16);
      end
      check_known("m_axis_tvalid", 32'(m_axis_tvalid), 1);
      check_known("m_axis_tlast", 32'(m_axis_tlast), 1);
      check_known("m_axis_tuser", 32'(m_axis_tuser), 24);
    end

  always @(negedge hclk)
    if (hclk_watch) begin
      hclk_samples++;
      check_known("hreadyout", 32'(hreadyout), 1);
      check_known("hresp", 32'(hresp), 1);
      check_known("irq", 32'(irq), 1);
    end

  // AHB-LITE MASTER
  int reads_done = 0;

  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data);
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr <= address;
    hsize <= 3'd2;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    for (int wait_states = 0; wait_states < 16; wait_states++) begin
      @(negedge hclk);
      if (hreadyout === 1'b1) begin
        if (!write && hresp === 1'b0) begin
          reads_done++;
          check_known($sformatf("hrdata of a read of %h", address), hrdata, 32);
        end
        return;
      end
      @(posedge hclk);
    end
    check_known($sformatf("hreadyout, 16 wait states at %h", address), 'x, 1);
  endtask

  // SEQUENCE
  int core_edges = 0;
  int hclk_edges = 0;

  always @(posedge core_clk) core_edges++;
  always @(posedge hclk) hclk_edges++;

  initial begin
    #1000;
    $display("XCHECK FAIL: watchdog at 1000 ns");
    $error("watchdog");
    $finish;
  end

  initial begin
    // Both resets are asserted from power-up, with every register unknown, for their minimum length.
    wait (core_edges >= CORE_RESET_EDGES && hclk_edges >= HCLK_RESET_EDGES);

    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_watch = 1'b1;
      end
      begin
        @(negedge hclk);
        hresetn = 1'b1;
        hclk_watch = 1'b1;
      end
    join

    // Every register of the map, the holes and the write-only ones included, then the interrupt enables.
    repeat (8) @(posedge hclk);
    for (int address = 'h000; address <= 'h05C; address += 4)
      ahb_transfer(1'b0, 12'(address), 32'd0);
    ahb_transfer(1'b1, 12'h028, 32'h7);
    ahb_transfer(1'b1, 12'h004, 32'h1);
    ahb_transfer(1'b0, 12'h028, 32'd0);
    ahb_transfer(1'b0, 12'h024, 32'd0);
    repeat (16) @(posedge core_clk);

    $display("XCHECK lanes %0d", LANES);
    if (core_samples == 0 || hclk_samples == 0 || reads_done < 16) begin
      $display("XCHECK FAIL: too few samples (%0d core, %0d hclk, %0d reads)", core_samples, hclk_samples,
               reads_done);
      $error("reset check incomplete");
    end else if (unknown_count != 0) begin
      $display("XCHECK FAIL: %0d unknown samples on %0d outputs", unknown_count, reported.size());
      $error("unknown control outputs after reset");
    end else
      $display("XCHECK PASS: %0d core and %0d hclk samples, %0d reads, no unknown control output",
               core_samples, hclk_samples, reads_done);
    $finish;
  end

endmodule
