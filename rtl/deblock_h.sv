// Horizontal-edge deblocking, with the row above from the line store at the CTU top edge.
module deblock_h #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  pipe_enable,
  input  logic [1:0]            phase,
  input  logic                  phase_advance,

  input  logic [12:0][66:0]     stage_tag,
  input  logic [237:0]          slot_header,
  input  logic [239:0]          vertical_block,
  input  logic [20:0]           vertical_control,

  // LINE STORE AND LEFT CONTEXT
  input  logic [159:0]          above_luma,
  input  logic [79:0]           above_chroma,
  input  logic [18:0]           previous_slice,
  input  logic [39:0]           deferred_chroma_p0,

  // STRIP DELAY
  output logic                  strip_read_enable,
  output logic [5:0]            strip_read_address,
  input  logic [271:0]          strip_read_data,
  output logic                  strip_write_enable,
  output logic [5:0]            strip_write_address,
  output logic [271:0]          strip_write_data,

  // HORIZONTAL STREAM
  output logic [239:0]          horizontal_block,
  output logic [239:0]          horizontal_next,
  output logic [1:0]            horizontal_control
);

  // LANES
  // A step takes PHASES cycles, and the kernels are shared across them. Other values are not built.
  if (LANES != 16 && LANES != 8 && LANES != 4) begin : g_lanes_not_accepted
    $fatal(1, "LANES = %0d is not accepted, use 4, 8 or 16", LANES);
  end

  localparam int PHASES = 16 / LANES;

  typedef struct packed {
    logic [7:0]  slot_col;
    logic [7:0]  slot_row;
    logic        last_row;
    logic        first_row;
    logic        last_col;
    logic        first_col;
    logic [2:0]  port;
    logic [10:0] y;
    logic [9:0]  x;
    logic [4:0]  col;
    logic [4:0]  row;
    logic        col_before_last;
    logic        col_last;
    logic        col_first;
    logic        row_drain;
    logic        row_last;
    logic        row_first;
    logic        slot_last;
    logic        output_first;
    logic        output_last;
    logic        emit;
    logic        block;
    logic        header;
    logic        busy;
  } tag_t;

  logic pipe_clk;
  logic kernel_clk;                             // pipe_clk, or every cycle that is not a stall
  tag_t tag3;
  tag_t tag4;
  tag_t tag9;

  assign tag3 = tag_t'(stage_tag[3]);
  assign tag4 = tag_t'(stage_tag[4]);
  assign tag9 = tag_t'(stage_tag[9]);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipe_enable || !rst_n),
    .test_enable(test_mode),
    .gated_clk(pipe_clk)
  );

  if (PHASES == 1) begin : g_single_phase
    assign kernel_clk = pipe_clk;
  end else begin : g_phases
    clock_gate u_stream_gate (
      .clk(clk),
      .enable(phase_advance || !rst_n),
      .test_enable(test_mode),
      .gated_clk(kernel_clk)
    );
  end

  // STRIP READ
  assign strip_read_enable = pipe_enable && tag3.busy && !tag3.header;
  assign strip_read_address = {1'b0, tag3.col};

  // FILTER INPUT REGISTERS
  // The p side comes from the line store in input row 0 and the header step, from the strip delay
  // otherwise. Selects and slice fields are decoded from the stage 4 tag, so that the kernels start at flops.
  logic [239:0] above_q;
  logic [1:0]   strip_flags_q;                  // bypass and bypass_left of the stored block
  logic [18:0]  current_slice_q;
  logic [18:0]  previous_slice_q;
  logic [18:0]  slice_q;
  logic         use_above_q;
  logic         edge_on_q;
  logic         chroma_row_q;
  logic [18:0]  slice;

  // the lower side of the first window column and of the deferred column is in CTU k - 1
  always_comb begin
    slice = current_slice_q;
    if (!tag4.first_col && tag4.col_first)
      slice = previous_slice_q;
    if (tag4.header)
      slice = previous_slice;
  end

  always_ff @(posedge pipe_clk) begin
    above_q <= tag4.row_first ? {above_chroma, above_luma} : {strip_read_data[271:192], strip_read_data[159:0]};
    strip_flags_q <= strip_read_data[161:160];
    slice_q <= slice;
    use_above_q <= tag4.row_first;
    edge_on_q <= !tag4.row[0] && (tag4.block || tag4.header) && !(tag4.row_first && tag4.first_row) && !slice[0];
    chroma_row_q <= !tag4.header && tag4.y[1:0] == 2'd0;
    if (tag4.header) begin
      current_slice_q <= slot_header[35:17];
      previous_slice_q <= previous_slice;
    end
  end

  // EDGE CONTROLS
  logic [239:0]      p_block;
  logic [239:0]      q_block;
  logic [1:0]        bs_top;
  logic signed [6:0] qp_top;
  logic              bypass_top;
  logic              bypass;
  logic              chroma_on;
  logic              out_bypass;

  assign p_block = above_q;
  assign q_block = vertical_block;
  assign bs_top = vertical_control[3:2];
  assign qp_top = vertical_control[17:11];
  assign bypass_top = vertical_control[20];
  assign bypass = vertical_control[18];

  assign chroma_on = edge_on_q && chroma_row_q && bs_top == 2'd2;
  assign out_bypass = use_above_q ? bypass_top : strip_flags_q[0];

  // LUMA EDGE
  // Below 16 lanes the kernel takes LUMA_LINES columns a cycle, group g of the segment in phase g.
  localparam int LUMA_LINES = 4 / PHASES;

  logic [3:0][3:0][9:0] luma_p;
  logic [3:0][3:0][9:0] luma_q;
  logic [3:0][3:0][9:0] luma_p_out;
  logic [3:0][3:0][9:0] luma_q_out;
  logic [LUMA_LINES-1:0][3:0][9:0] luma_p_group;
  logic [LUMA_LINES-1:0][3:0][9:0] luma_q_group;
  logic [LUMA_LINES-1:0][3:0][9:0] luma_p_group_out;
  logic [LUMA_LINES-1:0][3:0][9:0] luma_q_group_out;

  for (genvar column = 0; column < 4; column++) begin : g_luma_lines
    for (genvar d = 0; d < 4; d++) begin : g_luma_taps
      assign luma_p[column][d] = p_block[10 * (4 * (3 - d) + column) +: 10];
      assign luma_q[column][d] = q_block[10 * (4 * d + column) +: 10];
    end
  end

  luma_edge_filter #(
    .STAGES(3),
    .PHASES(PHASES)
  ) u_luma (
    .clk(kernel_clk),
    .advance(1'b1),
    .p(luma_p_group),
    .q(luma_q_group),
    .segment_p({luma_p[3], luma_p[0]}),
    .segment_q({luma_q[3], luma_q[0]}),
    .bs(bs_top),
    .qp(qp_top),
    .beta_offset_div2(slice_q[4:1]),
    .tc_offset_div2(slice_q[8:5]),
    .bypass_p(bypass_top),
    .bypass_q(bypass),
    .enable(edge_on_q),
    .p_out(luma_p_group_out),
    .q_out(luma_q_group_out)
  );

  if (PHASES == 1) begin : g_luma_step
    assign luma_p_group = luma_p;
    assign luma_q_group = luma_q;
    assign luma_p_out = luma_p_group_out;
    assign luma_q_out = luma_q_group_out;
  end else begin : g_luma_stream
    logic [PHASES-1:0][1:0][LUMA_LINES-1:0][3:0][9:0] collected;   // [group][q, p]

    assign luma_p_group = luma_p[LUMA_LINES * phase +: LUMA_LINES];
    assign luma_q_group = luma_q[LUMA_LINES * phase +: LUMA_LINES];

    group_collect #(
      .WIDTH(LUMA_LINES * 80),
      .PHASES(PHASES),
      .STAGES(3)
    ) u_collect (
      .clk(kernel_clk),
      .group({luma_q_group_out, luma_p_group_out}),
      .step(collected)
    );

    for (genvar g = 0; g < PHASES; g++) begin : g_group
      assign luma_q_out[LUMA_LINES * g +: LUMA_LINES] = collected[g][1];
      assign luma_p_out[LUMA_LINES * g +: LUMA_LINES] = collected[g][0];
    end
  end

  // CHROMA EDGE
  // Below 16 lanes one kernel takes CHROMA_LINES of the four (component, column) pairs a cycle.
  localparam int CHROMA_UNITS = PHASES == 1 ? 2 : 1;
  localparam int CHROMA_LINES = PHASES == 1 ? 2 : 4 / PHASES;

  logic [1:0][1:0][9:0] chroma_p1;             // [component][column]
  logic [1:0][1:0][9:0] chroma_p0;
  logic [1:0][1:0][9:0] chroma_q0;
  logic [1:0][1:0][9:0] chroma_q1;
  logic [1:0][1:0][9:0] chroma_p0_out;
  logic [1:0][1:0][9:0] chroma_q0_out;
  logic [2:0][1:0][1:0][9:0] chroma_p1_q;      // stages 6 to 8
  logic [2:0][1:0][1:0][9:0] chroma_q1_q;
  logic [1:0][1:0][9:0] chroma_p0_q;
  logic [1:0][1:0][9:0] chroma_q0_q;
  logic signed [6:0]    chroma_qp_q;
  logic [1:0][4:0]      chroma_offset_q;
  logic [3:0]           chroma_tc_offset_q;
  logic                 chroma_bypass_p_q;
  logic                 chroma_bypass_q_q;
  logic                 chroma_on_q;
  logic [2:0][3:0]      flag_q;                 // stages 6 to 8
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_p1_in;   // [kernel][column]
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_p0_in;
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_q0_in;
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_q1_in;
  logic [CHROMA_UNITS-1:0][4:0]                   chroma_offset_in;
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_p0_result;
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_q0_result;

  for (genvar c = 0; c < 2; c++) begin : g_chroma_taps
    for (genvar column = 0; column < 2; column++) begin : g_chroma_columns
      assign chroma_p1[c][column] = p_block[160 + 40 * c + 10 * column +: 10];
      assign chroma_p0[c][column] = p_block[160 + 40 * c + 20 + 10 * column +: 10];
      assign chroma_q0[c][column] = q_block[160 + 40 * c + 10 * column +: 10];
      assign chroma_q1[c][column] = q_block[160 + 40 * c + 20 + 10 * column +: 10];
    end
  end

  always_ff @(posedge pipe_clk) begin
    chroma_p1_q[0] <= chroma_p1;
    chroma_q1_q[0] <= chroma_q1;
    chroma_p1_q[2:1] <= chroma_p1_q[1:0];
    chroma_q1_q[2:1] <= chroma_q1_q[1:0];
    chroma_p0_q <= chroma_p0;
    chroma_q0_q <= chroma_q0;
    chroma_qp_q <= qp_top;
    chroma_offset_q <= {slice_q[18:14], slice_q[13:9]};
    chroma_tc_offset_q <= slice_q[8:5];
    chroma_bypass_p_q <= bypass_top;
    chroma_bypass_q_q <= bypass;
    chroma_on_q <= chroma_on;
    flag_q[0] <= {vertical_control[19], vertical_control[18], strip_flags_q[1], out_bypass};
    flag_q[2:1] <= flag_q[1:0];
  end

  for (genvar c = 0; c < CHROMA_UNITS; c++) begin : g_chroma
    chroma_edge_filter #(
      .LINES(CHROMA_LINES),
      .STAGES(2)
    ) u_chroma (
      .clk(kernel_clk),
      .advance(1'b1),
      .p1(chroma_p1_in[c]),
      .p0(chroma_p0_in[c]),
      .q0(chroma_q0_in[c]),
      .q1(chroma_q1_in[c]),
      .qp_luma_avg(chroma_qp_q),
      .c_qp_offset(chroma_offset_in[c]),
      .tc_offset_div2(chroma_tc_offset_q),
      .bypass_p(chroma_bypass_p_q),
      .bypass_q(chroma_bypass_q_q),
      .enable(chroma_on_q),
      .p0_out(chroma_p0_result[c]),
      .q0_out(chroma_q0_result[c])
    );
  end

  if (PHASES == 1) begin : g_chroma_step
    assign chroma_p1_in = chroma_p1_q[0];
    assign chroma_p0_in = chroma_p0_q;
    assign chroma_q0_in = chroma_q0_q;
    assign chroma_q1_in = chroma_q1_q[0];
    assign chroma_offset_in = chroma_offset_q;
    assign chroma_p0_out = chroma_p0_result;
    assign chroma_q0_out = chroma_q0_result;
  end else begin : g_chroma_stream
    logic [3:0][9:0] p1_pairs;                  // pair 2 c + column
    logic [3:0][9:0] p0_pairs;
    logic [3:0][9:0] q0_pairs;
    logic [3:0][9:0] q1_pairs;
    logic [3:0][9:0] p0_out_pairs;
    logic [3:0][9:0] q0_out_pairs;
    logic [PHASES-1:0][1:0][CHROMA_LINES-1:0][9:0] collected;   // [group][q0, p0]

    assign p1_pairs = chroma_p1_q[0];
    assign p0_pairs = chroma_p0_q;
    assign q0_pairs = chroma_q0_q;
    assign q1_pairs = chroma_q1_q[0];
    assign chroma_p1_in[0] = p1_pairs[CHROMA_LINES * phase +: CHROMA_LINES];
    assign chroma_p0_in[0] = p0_pairs[CHROMA_LINES * phase +: CHROMA_LINES];
    assign chroma_q0_in[0] = q0_pairs[CHROMA_LINES * phase +: CHROMA_LINES];
    assign chroma_q1_in[0] = q1_pairs[CHROMA_LINES * phase +: CHROMA_LINES];
    assign chroma_offset_in[0] = chroma_offset_q[PHASES == 2 ? phase[0] : phase[1]];

    group_collect #(
      .WIDTH(CHROMA_LINES * 20),
      .PHASES(PHASES),
      .STAGES(2)
    ) u_collect (
      .clk(kernel_clk),
      .group({chroma_q0_result[0], chroma_p0_result[0]}),
      .step(collected)
    );

    for (genvar g = 0; g < PHASES; g++) begin : g_group
      assign q0_out_pairs[CHROMA_LINES * g +: CHROMA_LINES] = collected[g][1];
      assign p0_out_pairs[CHROMA_LINES * g +: CHROMA_LINES] = collected[g][0];
    end

    assign chroma_p0_out = p0_out_pairs;
    assign chroma_q0_out = q0_out_pairs;
  end

  // RESULT ASSEMBLY
  // In the header step the deferred column keeps its filtered p0 chroma line from the port register.
  tag_t         tag8;
  logic [239:0] result_p;
  logic [239:0] result_q;
  logic [239:0] block_q;
  logic [239:0] next_q;
  logic [3:0]   flag_out_q;

  assign tag8 = tag_t'(stage_tag[8]);

  always_comb begin
    for (int column = 0; column < 4; column++)
      for (int d = 0; d < 4; d++) begin
        result_p[10 * (4 * (3 - d) + column) +: 10] = luma_p_out[column][d];
        result_q[10 * (4 * d + column) +: 10] = luma_q_out[column][d];
      end
    for (int c = 0; c < 2; c++)
      for (int column = 0; column < 2; column++) begin
        result_p[160 + 40 * c + 10 * column +: 10] = chroma_p1_q[2][c][column];
        result_p[160 + 40 * c + 20 + 10 * column +: 10] = chroma_p0_out[c][column];
        result_q[160 + 40 * c + 10 * column +: 10] = chroma_q0_out[c][column];
        result_q[160 + 40 * c + 20 + 10 * column +: 10] = chroma_q1_q[2][c][column];
      end
    if (tag8.header) begin
      result_p[199:180] = deferred_chroma_p0[19:0];
      result_p[239:220] = deferred_chroma_p0[39:20];
    end
  end

  always_ff @(posedge pipe_clk) begin
    block_q <= result_p;
    next_q <= result_q;
    flag_out_q <= flag_q[2];
  end

  assign horizontal_block = block_q;
  assign horizontal_next = next_q;
  assign horizontal_control = flag_out_q[1:0];

  // STRIP WRITE
  assign strip_write_enable = pipe_enable && tag9.block;
  assign strip_write_address = {1'b0, tag9.col};
  assign strip_write_data = {next_q[239:160], 30'd0, flag_out_q[3:2], next_q[159:0]};

endmodule
