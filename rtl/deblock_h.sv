// Horizontal-edge deblocking, with the row above from the line store at the CTU top edge.
module deblock_h #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  pipe_enable,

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
  // Only the 16-lane pipeline is implemented, so any other value stops elaboration.
  if (LANES != 16) begin : g_lanes_not_built
    $fatal(1, "LANES = %0d is not implemented, only 16", LANES);
  end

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
  logic [3:0][3:0][9:0] luma_p;
  logic [3:0][3:0][9:0] luma_q;
  logic [3:0][3:0][9:0] luma_p_out;
  logic [3:0][3:0][9:0] luma_q_out;

  for (genvar column = 0; column < 4; column++) begin : g_luma_lines
    for (genvar d = 0; d < 4; d++) begin : g_luma_taps
      assign luma_p[column][d] = p_block[10 * (4 * (3 - d) + column) +: 10];
      assign luma_q[column][d] = q_block[10 * (4 * d + column) +: 10];
    end
  end

  luma_edge_filter #(
    .STAGES(3)
  ) u_luma (
    .clk(pipe_clk),
    .advance(1'b1),
    .p(luma_p),
    .q(luma_q),
    .bs(bs_top),
    .qp(qp_top),
    .beta_offset_div2(slice_q[4:1]),
    .tc_offset_div2(slice_q[8:5]),
    .bypass_p(bypass_top),
    .bypass_q(bypass),
    .enable(edge_on_q),
    .p_out(luma_p_out),
    .q_out(luma_q_out)
  );

  // CHROMA EDGE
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

  for (genvar c = 0; c < 2; c++) begin : g_chroma
    chroma_edge_filter #(
      .LINES(2),
      .STAGES(2)
    ) u_chroma (
      .clk(pipe_clk),
      .advance(1'b1),
      .p1(chroma_p1_q[0][c]),
      .p0(chroma_p0_q[c]),
      .q0(chroma_q0_q[c]),
      .q1(chroma_q1_q[0][c]),
      .qp_luma_avg(chroma_qp_q),
      .c_qp_offset(chroma_offset_q[c]),
      .tc_offset_div2(chroma_tc_offset_q),
      .bypass_p(chroma_bypass_p_q),
      .bypass_q(chroma_bypass_q_q),
      .enable(chroma_on_q),
      .p0_out(chroma_p0_out[c]),
      .q0_out(chroma_q0_out[c])
    );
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
