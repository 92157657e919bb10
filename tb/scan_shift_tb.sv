// Scan shift check: a random stream through each of the 16 chains of a stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  // SHIFT CLOCKS
  // Both clocks run at the 100 MHz shift rate, in phase, so each chain moves one flop a period.
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 16384;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;

  always #(SHIFT_PERIOD / 2.0) begin
    core_clk = !core_clk;
    hclk = !hclk;
  end

  // PORTS
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;
  logic [7:0]  row_ready;
  logic [15:0] ref_progress [8];
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic [23:0] m_axis_tuser;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;

  ilf dut (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .core_rst_n   (1'b1),
    .hresetn      (1'b1),
    .row0_valid   (1'b0),
    .row0_data    (272'd0),
    .row0_ready   (row_ready[0]),
    .row1_valid   (1'b0),
    .row1_data    (272'd0),
    .row1_ready   (row_ready[1]),
    .row2_valid   (1'b0),
    .row2_data    (272'd0),
    .row2_ready   (row_ready[2]),
    .row3_valid   (1'b0),
    .row3_data    (272'd0),
    .row3_ready   (row_ready[3]),
    .row4_valid   (1'b0),
    .row4_data    (272'd0),
    .row4_ready   (row_ready[4]),
    .row5_valid   (1'b0),
    .row5_data    (272'd0),
    .row5_ready   (row_ready[5]),
    .row6_valid   (1'b0),
    .row6_data    (272'd0),
    .row6_ready   (row_ready[6]),
    .row7_valid   (1'b0),
    .row7_data    (272'd0),
    .row7_ready   (row_ready[7]),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .ref_progress0(ref_progress[0]),
    .ref_progress1(ref_progress[1]),
    .ref_progress2(ref_progress[2]),
    .ref_progress3(ref_progress[3]),
    .ref_progress4(ref_progress[4]),
    .ref_progress5(ref_progress[5]),
    .ref_progress6(ref_progress[6]),
    .ref_progress7(ref_progress[7]),
    .hsel         (1'b0),
    .haddr        (12'd0),
    .htrans       (2'b00),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hwdata       (32'd0),
    .hready       (1'b1),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_in      (scan_in),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_out     (scan_out)
  );

  // CHAIN DESCRIPTION
  // One line a flop: chain, position from scan_in, clock, instance. Without the file the
  // lengths are only measured.
  string chains_file = "";
  int    described [CHAINS];
  bit    have_description = 1'b0;
  int    cycles = 0;
  int    failures = 0;

  task automatic read_description();
    int    file;
    int    chain;
    int    position;
    string clock;
    string flop;
    for (int i = 0; i < CHAINS; i++)
      described[i] = 0;
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("SCAN error: cannot open the chain description %s", chains_file);
      failures++;
      return;
    end
    while ($fscanf(file, "%d %d %s %s", chain, position, clock, flop) == 4) begin
      if (chain < 0 || chain >= CHAINS) begin
        $display("SCAN error: chain %0d in the description, the block has %0d", chain, CHAINS);
        failures++;
      end else if (position + 1 > described[chain])
        described[chain] = position + 1;
    end
    $fclose(file);
    have_description = 1'b1;
  endtask

  // SHIFT RECORD
  // in_bits[i][t] enters chain i at edge t. The flops start unknown, so the first known bit
  // at scan_out gives the length, and every later bit must repeat the input that many edges
  // back, inverted once for each SDFH flop (they have only QN).
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  bit          in_bits [CHAINS][MAX_CYCLES + 1];
  logic        out_bits [CHAINS][MAX_CYCLES + 1];

  function automatic logic [15:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:32];
  endfunction

  initial begin
    int longest;
    void'($value$plusargs("chains=%s", chains_file));
    void'($value$plusargs("cycles=%d", cycles));
    if (chains_file != "")
      read_description();

    longest = 0;
    for (int i = 0; i < CHAINS; i++)
      if (described[i] > longest)
        longest = described[i];
    if (cycles == 0)
      cycles = have_description ? longest + 512 : 8192;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN error: %0d shift cycles asked, the bench holds %0d", cycles, MAX_CYCLES);
      failures++;
      cycles = MAX_CYCLES;
    end

    // Inputs change at the falling edge and outputs are read there, after the edge has shifted.
    for (int t = 1; t <= cycles; t++) begin
      @(negedge core_clk);
      if (t > 1)
        for (int i = 0; i < CHAINS; i++)
          out_bits[i][t - 1] = scan_out[i];
      scan_in = random_word();
      for (int i = 0; i < CHAINS; i++)
        in_bits[i][t] = scan_in[i];
    end
    @(negedge core_clk);
    for (int i = 0; i < CHAINS; i++)
      out_bits[i][cycles] = scan_out[i];

    for (int i = 0; i < CHAINS; i++)
      check_chain(i);

    if (failures == 0)
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else begin
      $display("SCAN FAIL: %0d errors", failures);
      $error("scan shift failed");
    end
    $finish;
  end

  task automatic check_chain(int chain);
    int  length;
    bit  inverted;
    int  compared;
    int  wrong;
    length = 0;
    for (int t = 1; t <= cycles && length == 0; t++)
      if (!$isunknown(out_bits[chain][t]))
        length = t;
    if (length == 0) begin
      $display("SCAN chain %0d: scan_out never known in %0d cycles, the chain is broken or longer", chain, cycles);
      failures++;
      return;
    end

    inverted = out_bits[chain][length] != in_bits[chain][1];
    compared = 0;
    wrong = 0;
    for (int t = length; t <= cycles; t++) begin
      compared++;
      if (out_bits[chain][t] !== (in_bits[chain][t - length + 1] ^ inverted))
        wrong++;
    end

    $display("SCAN chain %0d: %0d flops measured%s, %s, %0d bits compared, %0d wrong", chain, length,
             have_description ? $sformatf(" (%0d described)", described[chain]) : "",
             inverted ? "inverted" : "not inverted", compared, wrong);
    if (wrong != 0 || compared < 64) begin
      $display("SCAN error: chain %0d does not pass the stream", chain);
      failures++;
    end
    if (have_description && length != described[chain]) begin
      $display("SCAN error: chain %0d is %0d flops long, the description has %0d", chain, length,
               described[chain]);
      failures++;
    end
    if (inverted != length[0]) begin
      $display("SCAN error: chain %0d inverts %0s, but %0d flops with only QN should %0s", chain,
               inverted ? "the stream" : "nothing", length, length[0] ? "invert it" : "not invert it");
      failures++;
    end
  endtask

endmodule
