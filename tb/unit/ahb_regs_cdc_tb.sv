// Unit bench of the register block's CTRL crossing under hresetn alone, with synchronizer resolution modelled.
`timescale 1ns/1ps

// RESOLUTION MODEL
// Bound into every sync_2ff. A flop whose clock has the core_clk period is on the core side. At its edges where D
// differs from what the capture flop holds, the bench may let a bit resolve to its old value, which the flop then
// keeps until the next edge, where it takes D.
module sync_resolution #(
  parameter int WIDTH = 1
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] d,
  input logic [WIDTH-1:0] capture_q
);

  realtime          last_edge = -1.0;
  int               first_bit = -1;
  logic [WIDTH-1:0] held;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] late_before = '0;

  always @(posedge clk) begin
    if (first_bit < 0 && last_edge >= 0.0 && $realtime - last_edge < ahb_regs_cdc_tb.CORE_PERIOD + 0.01)
      first_bit = ahb_regs_cdc_tb.enrol($sformatf("%m"), WIDTH);
    last_edge = $realtime;
    if (first_bit >= 0 && rst_n) begin
      held = capture_q;
      late = '0;
      for (int i = 0; i < WIDTH; i++)
        if (d[i] != held[i] && !late_before[i])
          late[i] = ahb_regs_cdc_tb.resolves_late(first_bit + i);
      late_before = late;
      if (late != '0) begin
        #0.01;
        sync_2ff.capture_q = (capture_q & ~late) | (held & late);
      end
    end
  end

endmodule

bind sync_2ff sync_resolution #(.WIDTH(WIDTH)) u_resolution (
  .clk      (clk),
  .rst_n    (rst_n),
  .d        (d),
  .capture_q(capture_q)
);

module ahb_regs_cdc_tb;

  localparam real CORE_PERIOD = 0.952;
  localparam real HCLK_PERIODS [2] = '{2.5, 3.8095};
  localparam int  MAX_BITS = 16;
  localparam int  FALL_STEPS = 8;         // hresetn fall times across one hclk period
  localparam int  PHASE_BINS = 8;
  localparam int  RANDOM_TRIALS = 256;
  localparam int  CHECK_CYCLES = 40;      // hclk cycles after the release

  // CLOCKS AND RESETS
  real  hclk_period = 2.5;
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #0.123;
    forever #(hclk_period / 2.0) hclk = !hclk;
  end

  logic core_pin_reset_n;
  logic hreset_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_pin_reset_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk        (hclk),
    .async_rst_n(hresetn),
    .test_mode  (test_mode),
    .rst_n      (hreset_n)
  );

  // REGISTER BLOCK
  logic        hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [31:0] hwdata = '0;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic        core_reset_n;
  logic        core_reset_next_n;
  logic        enable;
  logic        start_pending;
  logic [10:0] pending_width_blocks;
  logic [10:0] pending_height_blocks;
  logic [2:0]  pending_ctu_log2;
  logic [8:0]  pending_ctu_cols;
  logic [8:0]  pending_ctu_rows;
  logic [1:0]  pending_lag;
  logic [15:0] ref_progress [8] = '{default: 16'd0};

  ahb_regs u_regs (
    .hclk                 (hclk),
    .hreset_n             (hreset_n),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (3'd2),
    .hwdata               (hwdata),
    .hready               (hreadyout),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .irq                  (irq),
    .core_clk             (core_clk),
    .core_pin_reset_n     (core_pin_reset_n),
    .test_mode            (test_mode),
    .core_reset_n         (core_reset_n),
    .core_reset_next_n    (core_reset_next_n),
    .enable               (enable),
    .start_pending        (start_pending),
    .pending_width_blocks (pending_width_blocks),
    .pending_height_blocks(pending_height_blocks),
    .pending_ctu_log2     (pending_ctu_log2),
    .pending_ctu_cols     (pending_ctu_cols),
    .pending_ctu_rows     (pending_ctu_rows),
    .pending_lag          (pending_lag),
    .start_taken          (1'b0),
    .picture_done         (1'b0),
    .busy                 (1'b0),
    .header_error_event   (1'b0),
    .ref_progress         (ref_progress)
  );

  // ERRORS
  int    error_count = 0;
  string first_error = "";

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    if (error_count <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // CORE-SIDE CAPTURE BITS
  string       bit_name [MAX_BITS];
  int          bits = 0;
  logic        window = 1'b0;            // late samples are drawn only from the hresetn fall to the end of a trial
  logic        random_mode = 1'b0;
  logic [15:0] late_mask = '0;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  int          late_samples = 0;
  int          trial_late = 0;
  string       trial_late_names = "";

  function automatic int enrol(string path, int width);
    int first;
    first = bits;
    for (int i = 0; i < width; i++) begin
      if (bits == MAX_BITS)
        $fatal(1, "more than %0d core-side synchronizer bits", MAX_BITS);
      bit_name[bits] = $sformatf("%s.capture_q[%0d]", path.substr(0, path.len() - 14), i);
      bits++;
    end
    return first;
  endfunction

  function automatic bit resolves_late(int index);
    bit late;
    if (!window)
      return 1'b0;
    if (random_mode) begin
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      late = random_state[40];
    end else
      late = late_mask[index];
    if (late) begin
      late_samples++;
      trial_late++;
      trial_late_names = {trial_late_names, " ", bit_name[index]};
    end
    return late;
  endfunction

  // AHB
  // The bus moves a third of a cycle after the edge, so that no edge meets a change.
  task automatic register_write(logic [11:0] address, logic [31:0] data, string name);
    @(posedge hclk);
    #0.3;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1'b1;
    @(posedge hclk);
    #0.3;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data;
    if (!hreadyout || hresp)
      fail($sformatf("%s write got hreadyout %b hresp %b", name, hreadyout, hresp));
  endtask

  task automatic ctrl_write(logic [31:0] data);
    register_write(12'h004, data, "CTRL");
  endtask

  // ENABLE CHECK
  logic  checking = 1'b0;
  string trial_name = "";

  always @(posedge core_clk)
    if (checking && enable !== 1'b1) begin
      fail($sformatf("%s: enable is %b, late samples:%s", trial_name, enable,
                     trial_late == 0 ? " none" : trial_late_names));
      checking = 1'b0;
    end

  // TRIALS
  int phase_hits [2][PHASE_BINS];
  int trials = 0;

  function automatic realtime hreset_length();
    return 4.0 * hclk_period > 16.0 * CORE_PERIOD ? 4.0 * hclk_period + 0.1 : 16.0 * CORE_PERIOD + 0.1;
  endfunction

  // CTRL.enable is written 1, hresetn falls at a step of an hclk period for its minimum length, and the core must
  // keep the enable until 40 hclk cycles after the release.
  task automatic trial(int clock, int step, string name);
    realtime fall;
    realtime clear_edge;
    int      bin;
    ctrl_write(32'd1);
    repeat (40)
      if (enable !== 1'b1)
        @(posedge hclk);
    if (enable !== 1'b1) begin
      fail($sformatf("%s: enable did not rise after CTRL was written 1", name));
      return;
    end
    hclk_cycles(4);
    #((real'(step) + 0.5) * hclk_period / real'(FALL_STEPS));
    while (edge_distance($realtime) < 0.05)
      #0.05;
    trial_name = name;
    trial_late = 0;
    trial_late_names = "";
    window = 1'b1;
    checking = 1'b1;
    hresetn = 1'b0;
    fall = $realtime;

    // Phase of the core edge after the hclk edge that clears the CTRL flops
    @(posedge hclk);
    clear_edge = $realtime;
    @(posedge core_clk);
    bin = int'($floor(($realtime - clear_edge) / CORE_PERIOD * real'(PHASE_BINS)));
    phase_hits[clock][bin < PHASE_BINS ? bin : PHASE_BINS - 1]++;

    while ($realtime - fall < hreset_length())
      @(posedge hclk);
    #(hclk_period / 4.0);
    hresetn = 1'b1;
    hclk_cycles(CHECK_CYCLES);
    checking = 1'b0;
    window = 1'b0;
    trials++;
  endtask

  // Distance to the nearest core_clk edge, whose edges lie at odd multiples of half a period
  function automatic realtime edge_distance(realtime when);
    realtime phase;
    phase = when - CORE_PERIOD / 2.0;
    phase = phase - CORE_PERIOD * $floor(phase / CORE_PERIOD);
    return phase < CORE_PERIOD - phase ? phase : CORE_PERIOD - phase;
  endfunction

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  initial begin
    int masks;
    #(hreset_length());
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    hclk_cycles(8);
    for (int clock = 0; clock < 2; clock++) begin
      hclk_period = HCLK_PERIODS[clock];
      hclk_cycles(4);
      if (bits < 2) begin
        fail($sformatf("%0d core-side synchronizer bits found, so the resolution model cannot run", bits));
        break;
      end
      masks = 1 << bits;

      // Every set of bits resolving late at each change of their D, at every fall step
      random_mode = 1'b0;
      for (int mask = 0; mask < masks && error_count < 20; mask++)
        for (int step = 0; step < FALL_STEPS; step++) begin
          late_mask = 16'(mask);
          trial(clock, step, $sformatf("hclk %0.4f ns, fall step %0d, late set %02h", hclk_period, step, late_mask));
        end

      // Each change drawn on its own
      random_mode = 1'b1;
      for (int index = 0; index < RANDOM_TRIALS && error_count < 20; index++)
        trial(clock, index % FALL_STEPS, $sformatf("hclk %0.4f ns, fall step %0d, random draw %0d", hclk_period,
                                                   index % FALL_STEPS, index));
    end

    // SOFT_RESET IN SCAN TEST
    // The soft reset does not reach the core domain while test_mode is high, so a START behind it must not wait for
    // that reset. No core takes the request here, so start_pending stays high once it has arrived.
    test_mode = 1'b1;
    hclk_cycles(4);
    register_write(12'h00C, 32'd1, "SOFT_RESET");
    register_write(12'h008, 32'd1, "START");
    repeat (60)
      if (!start_pending)
        @(posedge hclk);
    if (!start_pending)
      fail("test_mode high: a START behind a SOFT_RESET did not reach the core domain within 60 hclk cycles");
    else
      $display("test_mode high: START behind SOFT_RESET reached the core domain");
    test_mode = 1'b0;

    // COVERAGE AND VERDICT
    for (int index = 0; index < bits; index++)
      $display("core-side capture bit %0d: %s", index, bit_name[index]);
    for (int clock = 0; clock < 2; clock++)
      for (int bin = 0; bin < PHASE_BINS; bin++)
        if (phase_hits[clock][bin] == 0 && error_count == 0)
          fail($sformatf("hclk %0.4f ns: no trial cleared CTRL in eighth %0d of a core cycle", HCLK_PERIODS[clock],
                         bin));
    if (late_samples == 0)
      fail("no capture flop resolved late, so the model never acted");
    for (int clock = 0; clock < 2; clock++) begin
      string counts;
      counts = "";
      for (int bin = 0; bin < PHASE_BINS; bin++)
        counts = {counts, $sformatf(" %0d", phase_hits[clock][bin])};
      $display("hclk %0.4f ns: trials in each eighth of a core cycle from the clearing edge:%s", HCLK_PERIODS[clock],
               counts);
    end
    $display("%0d trials, %0d late samples, %0d core-side capture bits", trials, late_samples, bits);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
    $finish;
  end

endmodule
