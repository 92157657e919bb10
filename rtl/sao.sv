// Band and edge offset for luma and chroma, one block row behind the horizontal-edge filter.
module sao #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  pipe_enable,
  input  logic [1:0]            phase,
  input  logic                  phase_advance,

  input  logic [10:0]           cfg_width_blocks,
  input  logic [10:0]           cfg_height_blocks,
  input  logic [2:0]            cfg_ctu_log2,

  input  logic [12:0][66:0]     stage_tag,
  input  logic [237:0]          slot_header,
  input  logic [239:0]          horizontal_block,
  input  logic [239:0]          horizontal_next,
  input  logic [1:0]            horizontal_control,
  input  logic [79:0]           above_line,

  input  logic [201:0]          previous_sao,
  input  logic [79:0]           left_column,
  input  logic [29:0]           left_above,
  input  logic [319:0]          deferred_fresh,
  input  logic [319:0]          deferred_held,

  output logic [239:0]          sao_block
);

  // LANES
  // A step takes PHASES cycles, and the lanes are shared across them. Other values are not built.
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

  localparam int LINE_ENTRIES = 18;

  logic pipe_clk;
  logic kernel_clk;                             // pipe_clk, or every cycle that is not a stall
  tag_t tag9;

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

  // LINES, COLUMNS AND SAMPLES
  // A line or a column is luma 4 samples, Cb 2, Cr 2. A sample triple is luma, Cb, Cr.
  function automatic logic [79:0] top_line(input logic [239:0] block);
    top_line = {block[219:200], block[179:160], block[39:0]};
  endfunction

  function automatic logic [79:0] bottom_line(input logic [239:0] block);
    bottom_line = {block[239:220], block[199:180], block[159:120]};
  endfunction

  function automatic logic [79:0] right_column(input logic [239:0] block);
    right_column = {block[239:230], block[219:210], block[199:190], block[179:170],
                    block[159:150], block[119:110], block[79:70], block[39:30]};
  endfunction

  function automatic logic [29:0] first_sample(input logic [79:0] group);
    first_sample = {group[69:60], group[49:40], group[9:0]};
  endfunction

  function automatic logic [29:0] last_sample(input logic [79:0] group);
    last_sample = {group[79:70], group[59:50], group[39:30]};
  endfunction

  // LINE BUFFER
  // Entry j holds the bottom line of the block that passed stage 9 at column j one row earlier.
  logic [LINE_ENTRIES-1:0][79:0] line;
  logic [79:0]                   line_read;

  for (genvar e = 0; e < LINE_ENTRIES; e++) begin : g_line
    logic        line_clk;
    logic [79:0] line_q;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable((pipe_enable && tag9.busy && tag9.col == 5'(e)) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(line_clk)
    );

    always_ff @(posedge line_clk)
      line_q <= bottom_line(horizontal_block);

    assign line[e] = line_q;
  end

  assign line_read = tag9.col < 5'(LINE_ENTRIES) ? line[tag9.col] : '0;

  // WINDOW
  // Column 0 of rows 1 and on takes the deferred column and its left neighbour from the left context.
  logic [239:0] right_block_q;
  logic [79:0]  right_above_q;
  logic [79:0]  right_below_q;
  logic         right_bypass_q;
  logic [239:0] center_block_q;
  logic [79:0]  center_above_q;
  logic [79:0]  center_below_q;
  logic         center_bypass_q;
  logic [79:0]  left_column_q;
  logic [29:0]  left_above_q;
  logic [29:0]  left_below_q;
  logic [79:0]  deferred_above_q;
  logic [29:0]  left_bottom_q;
  logic         deferred;
  logic         first_deferred;

  assign deferred = tag9.busy && !tag9.header && tag9.col_first && !tag9.row_first && !tag9.first_col;
  assign first_deferred = tag9.busy && !tag9.header && tag9.col_first && tag9.row_first && !tag9.first_col;

  always_ff @(posedge pipe_clk) begin
    right_block_q <= horizontal_block;
    right_above_q <= tag9.row_first ? above_line : line_read;
    right_below_q <= top_line(horizontal_next);
    right_bypass_q <= horizontal_control[0];
    if (deferred) begin
      center_block_q <= deferred_held[239:0];
      center_above_q <= deferred_above_q;
      center_below_q <= top_line(deferred_fresh[239:0]);
      center_bypass_q <= horizontal_control[1];
      left_column_q <= deferred_held[319:240];
      left_above_q <= left_bottom_q;
      left_below_q <= first_sample(deferred_fresh[319:240]);
      deferred_above_q <= bottom_line(deferred_held[239:0]);
      left_bottom_q <= last_sample(deferred_held[319:240]);
    end else if (first_deferred) begin
      center_block_q <= right_block_q;
      center_above_q <= right_above_q;
      center_below_q <= {deferred_fresh[219:200], deferred_fresh[179:160], right_below_q[39:0]};
      center_bypass_q <= right_bypass_q;
      left_column_q <= left_column;
      left_above_q <= left_above;
      left_below_q <= first_sample(deferred_fresh[319:240]);
      deferred_above_q <= bottom_line(right_block_q);
      left_bottom_q <= last_sample(left_column);
    end else begin
      center_block_q <= right_block_q;
      center_above_q <= right_above_q;
      center_below_q <= right_below_q;
      center_bypass_q <= right_bypass_q;
      left_column_q <= right_column(center_block_q);
      left_above_q <= last_sample(center_above_q);
      left_below_q <= last_sample(center_below_q);
    end
  end

  // SLOT FIELDS
  logic [201:0] current_fields_q;
  logic [201:0] previous_fields_q;

  always_ff @(posedge pipe_clk)
    if (tag9.header) begin
      current_fields_q <= slot_header[237:36];
      previous_fields_q <= previous_sao;
    end

  // CENTRE POSITION
  // The centre of the next window is decoded from the stage 9 tag and registered with the window.
  logic [9:0]    center_x;
  logic [10:0]   center_y;
  logic [3:0]    mask;
  logic          cross_left_q;
  logic          cross_right_q;
  logic          cross_up_q;
  logic          cross_down_q;
  logic          out_left_q;
  logic          out_right_q;
  logic          out_up_q;
  logic          out_down_q;

  assign center_x = tag9.x - 10'd1;
  assign center_y = tag9.y - 11'd1;
  assign mask = 4'((5'd1 << (cfg_ctu_log2 - 3'd2)) - 5'd1);

  always_ff @(posedge pipe_clk) begin
    cross_left_q <= (center_x[3:0] & mask) == 4'd0;
    cross_right_q <= (center_x[3:0] & mask) == mask;
    cross_up_q <= (center_y[3:0] & mask) == 4'd0;
    cross_down_q <= (center_y[3:0] & mask) == mask;
    out_left_q <= center_x == 10'd0;
    out_right_q <= 11'(center_x) == cfg_width_blocks - 11'd1;
    out_up_q <= center_y == 11'd0;
    out_down_q <= center_y == cfg_height_blocks - 11'd1;
  end

  // FIELDS OF THE CENTRE CTU
  // The SAO fields of the next window are selected here and registered with it, so no select
  // reaches the lanes. Each group of four lanes (luma lanes 0 to 15 in four groups, then Cb and Cr)
  // has its own copy of the band position and offsets, and each lane its own copy of the type and
  // class, which steer the neighbour and offset multiplexers. The header step takes the fields that
  // its own edge loads.
  localparam int GROUPS = 6;

  logic [201:0]     current_fields;
  logic [201:0]     previous_fields;
  logic             previous_ctu;
  logic             above_row;
  logic [201:0]     fields;
  logic [2:0][30:0] selected;                   // per plane, for the next window
  logic [7:0]       avail_q;
  logic [28:0]      component_q [GROUPS];      // band position and offsets, bits 30:2 of the plane's fields

  assign current_fields = tag9.header ? slot_header[237:36] : current_fields_q;
  assign previous_fields = tag9.header ? previous_sao : previous_fields_q;

  // columns B k - 2 and B k - 1 belong to CTU k - 1, and input row 0 outputs the row above
  assign previous_ctu = !tag9.first_col && tag9.col <= 5'd1;
  assign above_row = tag9.row_first;
  assign fields = previous_ctu ? previous_fields : current_fields;

  for (genvar c = 0; c < 3; c++) begin : g_selected
    assign selected[c] = above_row ? fields[109 + 31 * c +: 31] : fields[16 + 31 * c +: 31];
  end

  always_ff @(posedge pipe_clk)
    avail_q <= above_row ? fields[15:8] : fields[7:0];

  for (genvar g = 0; g < GROUPS; g++) begin : g_fields
    localparam int PLANE = g < 4 ? 0 : g - 3;

    always_ff @(posedge pipe_clk)
      component_q[g] <= selected[PLANE][30:2];
  end

  // NEIGHBOUR BLOCKS
  // usable[dy + 1][dx + 1]: the block at that offset may be used as an edge-offset neighbour.
  logic [2:0][2:0] usable;

  always_comb begin
    for (int dy = -1; dy <= 1; dy++)
      for (int dx = -1; dx <= 1; dx++) begin
        logic outside;
        logic step_x;
        logic step_y;
        logic allowed;

        outside = (dx < 0 && out_left_q) || (dx > 0 && out_right_q) || (dy < 0 && out_up_q) || (dy > 0 && out_down_q);
        step_x = (dx < 0 && cross_left_q) || (dx > 0 && cross_right_q);
        step_y = (dy < 0 && cross_up_q) || (dy > 0 && cross_down_q);
        allowed = 1'b1;
        if (step_x || step_y)
          case ({step_y ? 2'(dy + 1) : 2'd1, step_x ? 2'(dx + 1) : 2'd1})
            4'b0000: allowed = avail_q[4];
            4'b0001: allowed = avail_q[1];
            4'b0010: allowed = avail_q[5];
            4'b0100: allowed = avail_q[0];
            4'b0110: allowed = avail_q[2];
            4'b1000: allowed = avail_q[6];
            4'b1001: allowed = avail_q[3];
            4'b1010: allowed = avail_q[7];
            default: allowed = 1'b1;
          endcase
        usable[dy + 1][dx + 1] = !outside && allowed;
      end
  end

  // SAMPLE WINDOWS
  logic [5:0][5:0][9:0]      luma_window;     // [row][column], centre block at 1..4
  logic [1:0][3:0][3:0][9:0] chroma_window;   // [component][row][column], centre at 1..2

  always_comb begin
    luma_window[0][0] = left_above_q[9:0];
    luma_window[0][5] = right_above_q[9:0];
    luma_window[5][0] = left_below_q[9:0];
    luma_window[5][5] = right_below_q[9:0];
    for (int x = 0; x < 4; x++) begin
      luma_window[0][1 + x] = center_above_q[10 * x +: 10];
      luma_window[5][1 + x] = center_below_q[10 * x +: 10];
    end
    for (int y = 0; y < 4; y++) begin
      luma_window[1 + y][0] = left_column_q[10 * y +: 10];
      luma_window[1 + y][5] = right_block_q[10 * (4 * y) +: 10];
      for (int x = 0; x < 4; x++)
        luma_window[1 + y][1 + x] = center_block_q[10 * (4 * y + x) +: 10];
    end
    for (int c = 0; c < 2; c++) begin
      chroma_window[c][0][0] = left_above_q[10 + 10 * c +: 10];
      chroma_window[c][0][3] = right_above_q[40 + 20 * c +: 10];
      chroma_window[c][3][0] = left_below_q[10 + 10 * c +: 10];
      chroma_window[c][3][3] = right_below_q[40 + 20 * c +: 10];
      for (int x = 0; x < 2; x++) begin
        chroma_window[c][0][1 + x] = center_above_q[40 + 20 * c + 10 * x +: 10];
        chroma_window[c][3][1 + x] = center_below_q[40 + 20 * c + 10 * x +: 10];
      end
      for (int y = 0; y < 2; y++) begin
        chroma_window[c][1 + y][0] = left_column_q[40 + 20 * c + 10 * y +: 10];
        chroma_window[c][1 + y][3] = right_block_q[160 + 40 * c + 10 * (2 * y) +: 10];
        for (int x = 0; x < 2; x++)
          chroma_window[c][1 + y][1 + x] = center_block_q[160 + 40 * c + 10 * (2 * y + x) +: 10];
      end
    end
  end

  // LANES
  // Edge classes 0 to 3 take neighbours (left, right), (up, down), (up-left, down-right), (up-right, down-left).
  function automatic int class_dx(input int edge_class, input int which);
    case (edge_class)
      0: class_dx = which == 0 ? -1 : 1;
      1: class_dx = 0;
      2: class_dx = which == 0 ? -1 : 1;
      default: class_dx = which == 0 ? 1 : -1;
    endcase
  endfunction

  function automatic int class_dy(input int edge_class, input int which);
    case (edge_class)
      0: class_dy = 0;
      default: class_dy = which == 0 ? -1 : 1;
    endcase
  endfunction

  function automatic int block_step(input int position, input int size);
    block_step = position < 0 ? -1 : position >= size ? 1 : 0;
  endfunction

  // Below 16 lanes lane s takes sample PHASES * s + g in phase g. The samples of a lane share a plane
  // and a group of four, so the type, class and offset registers serve every phase.
  localparam int LANE_COUNT = 24 / PHASES;

  logic [15:0][9:0]             luma_result;
  logic [1:0][3:0][9:0]         chroma_result;
  logic [LANE_COUNT-1:0][9:0]   lane_result;
  logic [1:0]                   sample_phase;

  assign sample_phase = PHASES == 1 ? 2'd0 : phase;

  for (genvar s = 0; s < LANE_COUNT; s++) begin : g_lane
    localparam int FIRST = PHASES * s;          // sample of phase 0
    localparam int PLANE = FIRST < 16 ? 0 : FIRST < 20 ? 1 : 2;
    localparam int SIZE = PLANE == 0 ? 4 : 2;
    localparam int INDEX = PLANE == 0 ? FIRST : FIRST < 20 ? FIRST - 16 : FIRST - 20;
    localparam int GROUP = FIRST / 4;

    logic [PHASES-1:0][3:0][9:0] phase_a;      // [phase][class]
    logic [PHASES-1:0][3:0][9:0] phase_b;
    logic [PHASES-1:0][3:0]      phase_usable;
    logic [PHASES-1:0][9:0]      phase_center;
    logic [3:0][9:0] neighbor_a;
    logic [3:0][9:0] neighbor_b;
    logic [3:0]      pair_usable;
    logic [9:0]      center;
    logic [1:0]      sao_type_q;
    logic [3:0]      class_a_q;                 // the class one-hot, one copy for each neighbour
    logic [3:0]      class_b_q;
    logic [9:0]      chosen_a;
    logic [9:0]      chosen_b;
    logic            apply;
    logic [9:0]      result;

    always_ff @(posedge pipe_clk) begin
      sao_type_q <= selected[PLANE][1:0];
      class_a_q <= 4'b0001 << selected[PLANE][3:2];
      class_b_q <= 4'b0001 << selected[PLANE][3:2];
    end

    for (genvar g = 0; g < PHASES; g++) begin : g_phase
      localparam int SX = (INDEX + g) % SIZE;
      localparam int SY = (INDEX + g) / SIZE;

      for (genvar k = 0; k < 4; k++) begin : g_class
        localparam int AX = SX + class_dx(k, 0);
        localparam int AY = SY + class_dy(k, 0);
        localparam int BX = SX + class_dx(k, 1);
        localparam int BY = SY + class_dy(k, 1);

        if (PLANE == 0) begin : g_luma
          assign phase_a[g][k] = luma_window[AY + 1][AX + 1];
          assign phase_b[g][k] = luma_window[BY + 1][BX + 1];
        end else begin : g_chroma
          assign phase_a[g][k] = chroma_window[PLANE - 1][AY + 1][AX + 1];
          assign phase_b[g][k] = chroma_window[PLANE - 1][BY + 1][BX + 1];
        end

        assign phase_usable[g][k] = usable[block_step(AY, SIZE) + 1][block_step(AX, SIZE) + 1] &&
                                    usable[block_step(BY, SIZE) + 1][block_step(BX, SIZE) + 1];
      end

      if (PLANE == 0) begin : g_luma_center
        assign phase_center[g] = luma_window[SY + 1][SX + 1];
      end else begin : g_chroma_center
        assign phase_center[g] = chroma_window[PLANE - 1][SY + 1][SX + 1];
      end
    end

    assign neighbor_a = phase_a[sample_phase];
    assign neighbor_b = phase_b[sample_phase];
    assign pair_usable = phase_usable[sample_phase];
    assign center = phase_center[sample_phase];

    always_comb begin
      chosen_a = '0;
      chosen_b = '0;
      for (int k = 0; k < 4; k++) begin
        chosen_a = chosen_a | ({10{class_a_q[k]}} & neighbor_a[k]);
        chosen_b = chosen_b | ({10{class_b_q[k]}} & neighbor_b[k]);
      end
    end

    assign apply = !center_bypass_q && (sao_type_q != 2'd2 || (pair_usable & class_a_q) != 4'd0);

    sao_lane #(
      .STAGES(1)
    ) u_lane (
      .clk(kernel_clk),
      .advance(1'b1),
      .center(center),
      .neighbor_a(chosen_a),
      .neighbor_b(chosen_b),
      .sao_type(sao_type_q),
      .band_position(component_q[GROUP][4:0]),
      .offset(component_q[GROUP][28:5]),
      .apply(apply),
      .result(result)
    );

    assign lane_result[s] = result;
  end

  // Below 16 lanes the lanes give one group of samples a cycle, gathered for the output register.
  if (PHASES == 1) begin : g_result_step
    assign {chroma_result, luma_result} = lane_result;
  end else begin : g_result_stream
    logic [PHASES-1:0][LANE_COUNT-1:0][9:0] collected;   // [phase][lane]
    logic [23:0][9:0]                       samples;

    group_collect #(
      .WIDTH(LANE_COUNT * 10),
      .PHASES(PHASES),
      .STAGES(1)
    ) u_collect (
      .clk(kernel_clk),
      .group(lane_result),
      .step(collected)
    );

    for (genvar g = 0; g < PHASES; g++) begin : g_group
      for (genvar s = 0; s < LANE_COUNT; s++) begin : g_sample
        assign samples[PHASES * s + g] = collected[g][s];
      end
    end

    assign {chroma_result, luma_result} = samples;
  end

  // OUTPUT REGISTER
  logic [239:0] sao_block_q;

  always_ff @(posedge pipe_clk)
    sao_block_q <= {chroma_result, luma_result};

  assign sao_block = sao_block_q;

endmodule
