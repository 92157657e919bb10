// Slot sequencer, pipeline enable and vertical-edge deblocking of the filter pipeline.
module deblock_v #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,

  // CONFIGURATION
  input  logic [10:0]           cfg_width_blocks,
  input  logic [10:0]           cfg_height_blocks,
  input  logic [2:0]            cfg_ctu_log2,

  // BEAT STREAM
  input  logic                  beat_valid,
  output logic                  beat_ready,
  input  logic [271:0]          beat_data,
  input  logic                  beat_header,
  input  logic [2:0]            beat_port,

  // SLOT DESCRIPTOR
  input  logic [7:0]            slot_row,
  input  logic [7:0]            slot_col,
  input  logic                  slot_first_col,
  input  logic                  slot_last_col,
  input  logic                  slot_first_row,
  input  logic                  slot_last_row,
  input  logic                  slot_picture_start,

  // RERUN BLOCK FROM THE LEFT CONTEXT
  input  logic [159:0]          rerun_luma,
  input  logic [10:0]           rerun_control,

  // PIPELINE
  input  logic                  output_room,
  output logic                  pipe_enable,
  output logic [1:0]            phase,
  output logic                  phase_advance,
  output logic                  pipeline_idle,
  output logic [12:0][66:0]     stage_tag,
  output logic [237:0]          slot_header,
  output logic [239:0]          vertical_block,
  output logic [20:0]           vertical_control
);

  // LANES
  // A step takes PHASES cycles, and the kernels are shared across them. Other values are not built.
  if (LANES != 16 && LANES != 8 && LANES != 4) begin : g_lanes_not_accepted
    $fatal(1, "LANES = %0d is not accepted, use 4, 8 or 16", LANES);
  end

  localparam int PHASES = 16 / LANES;
  localparam int LAST_PHASE = PHASES - 1;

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

  typedef struct packed {
    logic [9:0]   first_x;                      // window bounds of a header
    logic [10:0]  last_x;
    logic [4:0]   rows;
    logic [20:0]  descriptor;                   // row, col, five flags
    logic [2:0]   port;
    logic         header;
    logic [260:0] data;
  } entry_t;

  localparam int MIN_ROW_STEPS = 8;

  logic       pipe_clk;
  logic       kernel_clk;                       // pipe_clk, or every cycle that is not a stall
  logic       take_head;
  logic       issue_header;
  logic       step_ready;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipe_enable || !rst_n),
    .test_enable(test_mode),
    .gated_clk(pipe_clk)
  );

  // WINDOW OF AN INCOMING HEADER
  logic [2:0]  log2_blocks;
  logic [4:0]  blocks;
  logic [11:0] column_base;
  logic [11:0] row_base;
  logic [11:0] first_x;
  logic [11:0] last_x;

  assign log2_blocks = cfg_ctu_log2 - 3'd2;
  assign blocks = 5'd1 << log2_blocks;
  assign column_base = 12'(slot_col) << log2_blocks;
  assign row_base = 12'(slot_row) << log2_blocks;
  assign first_x = slot_first_col ? 12'd0 : column_base - 12'd1;
  assign last_x = slot_last_col ? 12'(cfg_width_blocks) - 12'd1 : column_base + 12'(blocks) - 12'd2;

  // INPUT SKID BUFFER
  entry_t     skid_q [2];
  logic [1:0] skid_count_q;
  entry_t     incoming;
  logic       push;
  logic       head_valid;
  logic       head_header;

  assign incoming.first_x = 10'(first_x);
  assign incoming.last_x = 11'(last_x);
  assign incoming.rows = slot_last_row ? 5'(12'(cfg_height_blocks) - row_base) : blocks;
  assign incoming.descriptor = {slot_row, slot_col, slot_first_col, slot_last_col, slot_first_row,
                                slot_last_row, slot_picture_start};
  assign incoming.port = beat_port;
  assign incoming.header = beat_header;
  assign incoming.data = beat_data[260:0];

  assign beat_ready = rst_n && skid_count_q != 2'd2;
  assign push = beat_valid && beat_ready;
  assign head_valid = skid_count_q != 2'd0;
  assign head_header = head_valid && skid_q[0].header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count_q <= 2'd0;
    end else begin
      skid_count_q <= skid_count_q + 2'(push) - 2'(take_head);
    end
    if (take_head) begin
      skid_q[0] <= skid_count_q == 2'd2 ? skid_q[1] : incoming;
      if (push && skid_count_q == 2'd2)
        skid_q[1] <= incoming;
    end else if (push) begin
      if (skid_count_q == 2'd0)
        skid_q[0] <= incoming;
      else
        skid_q[1] <= incoming;
    end
  end

  // SEQUENCER STATE
  logic        run_q;
  logic        takes_beat_q;
  logic [4:0]  row_q;
  logic [4:0]  col_q;
  logic [9:0]  x0_q;
  logic [10:0] y0_q;
  logic [4:0]  width_q;                         // window columns
  logic [4:0]  steps_q;                         // steps of a row
  logic [4:0]  rows_q;                          // input rows
  logic [4:0]  row_count_q;                     // input rows plus the drain row
  logic [4:0]  emit_row_first_q;
  logic [4:0]  emit_row_last_q;
  logic [4:0]  emit_col_first_q;
  logic [4:0]  emit_col_last_q;
  logic [20:0] descriptor_q;
  logic [2:0]  port_q;
  logic        busy_any;

  // ENABLE
  assign issue_header = !run_q && head_header;
  assign take_head = pipe_enable && (run_q ? takes_beat_q : head_header);
  assign step_ready = rst_n && output_room &&
                      (run_q ? (!takes_beat_q || head_valid) : (head_header || busy_any));

  // PHASE
  // Below 16 lanes the counter runs through the phases of a step and waits in the last one until the
  // step can be taken. A stall is a cycle of the last phase without the step.
  if (PHASES == 1) begin : g_single_phase
    assign pipe_enable = step_ready;
    assign phase = 2'd0;
    assign phase_advance = pipe_enable;
    assign kernel_clk = pipe_clk;
  end else begin : g_phases
    logic [1:0] phase_q;

    clock_gate u_stream_gate (
      .clk(clk),
      .enable(phase_advance || !rst_n),
      .test_enable(test_mode),
      .gated_clk(kernel_clk)
    );

    always_ff @(posedge kernel_clk)
      if (!rst_n)
        phase_q <= 2'd0;
      else
        phase_q <= phase_q == 2'(LAST_PHASE) ? 2'd0 : phase_q + 2'd1;

    assign pipe_enable = step_ready && phase_q == 2'(LAST_PHASE);
    assign phase = phase_q;
    assign phase_advance = phase_q != 2'(LAST_PHASE) || pipe_enable;
  end

  // SLOT PARAMETERS
  logic [7:0]  head_row;
  logic [7:0]  head_col;
  logic        head_first_col;
  logic        head_last_col;
  logic        head_first_row;
  logic        head_last_row;
  logic [4:0]  width;
  logic [4:0]  steps;
  logic [4:0]  rows;

  assign {head_row, head_col, head_first_col, head_last_col, head_first_row, head_last_row} =
         skid_q[0].descriptor[20:1];
  assign width = 5'(skid_q[0].last_x - 11'(skid_q[0].first_x) + 11'd1);
  assign steps = width + 5'(head_last_col) < 5'(MIN_ROW_STEPS) ? 5'(MIN_ROW_STEPS) : width + 5'(head_last_col);
  assign rows = skid_q[0].rows;

  // STEP TAG
  tag_t issue;
  logic picture_start;

  assign picture_start = descriptor_q[0];

  always_comb begin
    issue = '0;
    if (run_q) begin
      issue.busy = 1'b1;
      issue.block = takes_beat_q;
      issue.emit = row_q >= emit_row_first_q && row_q <= emit_row_last_q &&
                   col_q >= emit_col_first_q && col_q <= emit_col_last_q;
      issue.output_last = issue.emit && row_q == emit_row_last_q && col_q == emit_col_last_q;
      issue.output_first = issue.emit && picture_start && row_q == emit_row_first_q &&
                           col_q == emit_col_first_q;
      issue.slot_last = row_q == row_count_q - 5'd1 && col_q == steps_q - 5'd1;
      issue.row_first = row_q == 5'd0;
      issue.row_last = row_q == rows_q - 5'd1;
      issue.row_drain = row_q == rows_q;
      issue.col_first = col_q == 5'd0;
      issue.col_last = col_q == width_q - 5'd1;
      issue.col_before_last = col_q == width_q - 5'd2;
      issue.row = row_q;
      issue.col = col_q;
      issue.x = x0_q + 10'(col_q);
      issue.y = y0_q + 11'(row_q);
      issue.port = port_q;
      {issue.slot_row, issue.slot_col, issue.first_col, issue.last_col, issue.first_row,
       issue.last_row} = descriptor_q[20:1];
    end else if (head_header) begin
      issue.busy = 1'b1;
      issue.header = 1'b1;
      issue.row_first = 1'b1;
      issue.x = skid_q[0].first_x - 10'd1;
      issue.y = 11'({head_row, 4'd0} >> (3'd6 - cfg_ctu_log2));
      issue.port = skid_q[0].port;
      {issue.slot_row, issue.slot_col, issue.first_col, issue.last_col, issue.first_row,
       issue.last_row} = skid_q[0].descriptor[20:1];
    end
  end

  // SEQUENCER
  logic [4:0] next_row;
  logic [4:0] next_col;
  logic       row_end;

  assign row_end = col_q == steps_q - 5'd1;
  assign next_col = row_end ? 5'd0 : col_q + 5'd1;
  assign next_row = row_end ? row_q + 5'd1 : row_q;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      run_q <= 1'b0;
      takes_beat_q <= 1'b0;
    end else if (run_q) begin
      row_q <= next_row;
      col_q <= next_col;
      takes_beat_q <= next_row < rows_q && next_col < width_q;
      if (row_end && next_row == row_count_q)
        run_q <= 1'b0;
    end else if (head_header) begin
      run_q <= 1'b1;
      row_q <= 5'd0;
      col_q <= 5'd0;
      takes_beat_q <= 1'b1;
    end
  end

  always_ff @(posedge pipe_clk)
    if (issue_header) begin
      x0_q <= skid_q[0].first_x;
      y0_q <= 11'({head_row, 4'd0} >> (3'd6 - cfg_ctu_log2));
      width_q <= width;
      steps_q <= steps;
      rows_q <= rows;
      row_count_q <= rows + 5'(head_last_row);
      emit_row_first_q <= head_first_row ? 5'd1 : 5'd0;
      emit_row_last_q <= head_last_row ? rows : rows - 5'd1;
      emit_col_first_q <= head_first_col ? 5'd1 : 5'd0;
      emit_col_last_q <= head_last_col ? width : width - 5'd1;
      descriptor_q <= skid_q[0].descriptor;
      port_q <= skid_q[0].port;
    end

  // SLOT HEADER
  logic header_clk;

  clock_gate u_header_gate (
    .clk(clk),
    .enable((pipe_enable && issue_header) || !rst_n),
    .test_enable(test_mode),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk)
    slot_header <= skid_q[0].data[237:0];

  // TAG PIPELINE
  logic [12:0][66:0] tag_q;

  always_ff @(posedge pipe_clk) begin
    tag_q[0] <= issue;
    for (int n = 1; n < 13; n++)
      tag_q[n] <= tag_q[n-1];
    if (!rst_n)
      for (int n = 0; n < 13; n++)
        tag_q[n][6:0] <= '0;
  end

  assign stage_tag = tag_q;

  tag_t tag0;
  tag_t tag3;
  tag_t tag4;

  assign tag0 = tag_t'(tag_q[0]);
  assign tag3 = tag_t'(tag_q[3]);
  assign tag4 = tag_t'(tag_q[4]);

  always_comb begin
    busy_any = 1'b0;
    for (int n = 0; n < 13; n++)
      busy_any = busy_any || tag_q[n][0];
  end

  assign pipeline_idle = !run_q && !head_valid && !busy_any;

  // STAGE 0 AND 1 BLOCKS
  logic [239:0]     block_q;                    // stage 0, q side
  logic [239:0]     previous_q;                 // stage 1, p side
  logic [5:0][20:0] control_q;                  // beat controls, stages 0 to 5

  always_ff @(posedge pipe_clk) begin
    block_q <= skid_q[0].data[239:0];
    control_q[0] <= skid_q[0].data[260:240];
    previous_q <= block_q;
    for (int n = 1; n < 5; n++)
      control_q[n] <= control_q[n-1];
    control_q[5] <= control_q[4];
    if (tag4.header)
      control_q[5] <= {rerun_control[9], 1'b0, rerun_control[10], rerun_control[8:2], 7'd0, rerun_control[1:0], 2'd0};
  end

  // EDGE CONTROLS
  logic [1:0]        bs_left;
  logic signed [6:0] qp_left;
  logic              bypass;
  logic              bypass_left;
  logic              pair;
  logic              luma_on;
  logic              chroma_on;

  assign bs_left = control_q[0][1:0];
  assign qp_left = control_q[0][10:4];
  assign bypass = control_q[0][18];
  assign bypass_left = control_q[0][19];

  // the pair is column x - 1 and column x of one row, x even
  assign pair = tag0.block && !tag0.col_first && !tag0.x[0];
  assign luma_on = pair && !slot_header[17];
  assign chroma_on = luma_on && tag0.x[1:0] == 2'd0 && bs_left == 2'd2;

  // LUMA EDGE
  // Below 16 lanes the kernel takes LUMA_LINES lines a cycle, group g of the segment in phase g.
  localparam int LUMA_LINES = 4 / PHASES;

  logic [3:0][3:0][9:0] luma_p;
  logic [3:0][3:0][9:0] luma_q;
  logic [3:0][3:0][9:0] luma_p_out;
  logic [3:0][3:0][9:0] luma_q_out;
  logic [LUMA_LINES-1:0][3:0][9:0] luma_p_group;
  logic [LUMA_LINES-1:0][3:0][9:0] luma_q_group;
  logic [LUMA_LINES-1:0][3:0][9:0] luma_p_group_out;
  logic [LUMA_LINES-1:0][3:0][9:0] luma_q_group_out;

  for (genvar line = 0; line < 4; line++) begin : g_luma_lines
    for (genvar d = 0; d < 4; d++) begin : g_luma_taps
      assign luma_p[line][d] = previous_q[10 * (4 * line + 3 - d) +: 10];
      assign luma_q[line][d] = block_q[10 * (4 * line + d) +: 10];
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
    .bs(bs_left),
    .qp(qp_left),
    .beta_offset_div2(slot_header[21:18]),
    .tc_offset_div2(slot_header[25:22]),
    .bypass_p(bypass_left),
    .bypass_q(bypass),
    .enable(luma_on),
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
  // The chroma kernels take one input register so that their results line up with luma. Below 16
  // lanes one kernel takes CHROMA_LINES of the four (component, line) pairs a cycle.
  localparam int CHROMA_UNITS = PHASES == 1 ? 2 : 1;
  localparam int CHROMA_LINES = PHASES == 1 ? 2 : 4 / PHASES;

  logic [1:0][1:0][9:0] chroma_p1;             // [component][line]
  logic [1:0][1:0][9:0] chroma_p0;
  logic [1:0][1:0][9:0] chroma_q0;
  logic [1:0][1:0][9:0] chroma_q1;
  logic [1:0][1:0][9:0] chroma_p0_out;
  logic [1:0][1:0][9:0] chroma_q0_out;
  logic [2:0][1:0][1:0][9:0] chroma_p1_q;      // stages 1 to 3
  logic [2:0][1:0][1:0][9:0] chroma_q1_q;
  logic [1:0][1:0][9:0] chroma_p0_q;
  logic [1:0][1:0][9:0] chroma_q0_q;
  logic signed [6:0]    chroma_qp_q;
  logic [1:0][4:0]      chroma_offset_q;
  logic [3:0]           chroma_tc_offset_q;
  logic                 chroma_bypass_p_q;
  logic                 chroma_bypass_q_q;
  logic                 chroma_on_q;
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_p1_in;   // [kernel][line]
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_p0_in;
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_q0_in;
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_q1_in;
  logic [CHROMA_UNITS-1:0][4:0]                   chroma_offset_in;
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_p0_result;
  logic [CHROMA_UNITS-1:0][CHROMA_LINES-1:0][9:0] chroma_q0_result;

  for (genvar c = 0; c < 2; c++) begin : g_chroma_taps
    for (genvar line = 0; line < 2; line++) begin : g_chroma_lines
      assign chroma_p1[c][line] = previous_q[160 + 40 * c + 10 * (2 * line) +: 10];
      assign chroma_p0[c][line] = previous_q[160 + 40 * c + 10 * (2 * line + 1) +: 10];
      assign chroma_q0[c][line] = block_q[160 + 40 * c + 10 * (2 * line) +: 10];
      assign chroma_q1[c][line] = block_q[160 + 40 * c + 10 * (2 * line + 1) +: 10];
    end
  end

  always_ff @(posedge pipe_clk) begin
    chroma_p1_q[0] <= chroma_p1;
    chroma_q1_q[0] <= chroma_q1;
    chroma_p1_q[2:1] <= chroma_p1_q[1:0];
    chroma_q1_q[2:1] <= chroma_q1_q[1:0];
    chroma_p0_q <= chroma_p0;
    chroma_q0_q <= chroma_q0;
    chroma_qp_q <= qp_left;
    chroma_offset_q <= {slot_header[35:31], slot_header[30:26]};
    chroma_tc_offset_q <= slot_header[25:22];
    chroma_bypass_p_q <= bypass_left;
    chroma_bypass_q_q <= bypass;
    chroma_on_q <= chroma_on;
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
    logic [3:0][9:0] p1_pairs;                  // pair 2 c + line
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
  logic [239:0] pair_p;
  logic [239:0] pair_q;
  logic [239:0] held_q;                         // stage 4, q result of the previous pair
  logic [239:0] vertical_q;                     // stage 5

  always_comb begin
    for (int line = 0; line < 4; line++)
      for (int d = 0; d < 4; d++) begin
        pair_p[10 * (4 * line + 3 - d) +: 10] = luma_p_out[line][d];
        pair_q[10 * (4 * line + d) +: 10] = luma_q_out[line][d];
      end
    for (int c = 0; c < 2; c++)
      for (int line = 0; line < 2; line++) begin
        pair_p[160 + 40 * c + 10 * (2 * line) +: 10] = chroma_p1_q[2][c][line];
        pair_p[160 + 40 * c + 10 * (2 * line + 1) +: 10] = chroma_p0_out[c][line];
        pair_q[160 + 40 * c + 10 * (2 * line) +: 10] = chroma_q0_out[c][line];
        pair_q[160 + 40 * c + 10 * (2 * line + 1) +: 10] = chroma_q1_q[2][c][line];
      end
  end

  // A column leaves as the p result of the pair after it or the q result of its own pair. The header
  // step carries the deferred column's block row 0, before the CTU-edge filter, to the horizontal filter.
  always_ff @(posedge pipe_clk) begin
    held_q <= pair_q;
    if (tag4.header)
      vertical_q <= {80'd0, rerun_luma};
    else
      vertical_q <= tag3.block && !tag3.col_first && !tag3.x[0] ? pair_p : held_q;
  end

  assign vertical_block = vertical_q;
  assign vertical_control = control_q[5];

endmodule
