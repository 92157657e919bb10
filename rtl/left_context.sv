// Per-row-port context that the next transfer of a row takes over from the current one.
module left_context (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  pipe_enable,

  input  logic [12:0][66:0]     stage_tag,
  input  logic [237:0]          slot_header,
  input  logic [239:0]          vertical_block,
  input  logic [20:0]           vertical_control,
  input  logic [239:0]          horizontal_block,
  input  logic [239:0]          horizontal_next,
  input  logic [79:0]           above_line,

  output logic [159:0]          rerun_luma,
  output logic [10:0]           rerun_control,
  output logic [18:0]           previous_slice,
  output logic [39:0]           deferred_chroma_p0,
  output logic [201:0]          previous_sao,
  output logic [79:0]           left_column,
  output logic [29:0]           left_above,
  output logic [319:0]          deferred_fresh,
  output logic [319:0]          deferred_held
);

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
  tag_t tag0;
  tag_t tag2;
  tag_t tag4;
  tag_t tag5;
  tag_t tag6;
  tag_t tag7;
  tag_t tag8;
  tag_t tag9;

  assign tag0 = tag_t'(stage_tag[0]);
  assign tag2 = tag_t'(stage_tag[2]);
  assign tag4 = tag_t'(stage_tag[4]);
  assign tag5 = tag_t'(stage_tag[5]);
  assign tag6 = tag_t'(stage_tag[6]);
  assign tag7 = tag_t'(stage_tag[7]);
  assign tag8 = tag_t'(stage_tag[8]);
  assign tag9 = tag_t'(stage_tag[9]);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipe_enable || !rst_n),
    .test_enable(test_mode),
    .gated_clk(pipe_clk)
  );

  function automatic logic [79:0] right_column(input logic [239:0] block);
    right_column = {block[239:230], block[219:210], block[199:190], block[179:170],
                    block[159:150], block[119:110], block[79:70], block[39:30]};
  endfunction

  // PREVIOUS HEADER
  logic [7:0][220:0] previous_header;
  logic [220:0]      slot_previous_q;

  for (genvar p = 0; p < 8; p++) begin : g_header
    logic         header_clk;
    logic [220:0] header_q;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable((pipe_enable && tag0.header && tag0.port == 3'(p)) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(header_clk)
    );

    always_ff @(posedge header_clk)
      header_q <= slot_header[237:17];

    assign previous_header[p] = header_q;
  end

  always_ff @(posedge pipe_clk)
    if (tag0.header)
      slot_previous_q <= previous_header[tag0.port];

  assign previous_slice = slot_previous_q[18:0];
  assign previous_sao = slot_previous_q[220:19];

  // PORT REGISTERS
  logic [7:0][10:0] rerun_controls;
  logic [7:0][79:0] left_columns;
  logic [7:0][29:0] left_aboves;
  logic [7:0][39:0] chroma_p0s;
  logic        keep_row;                        // this transfer leaves a deferred column

  assign keep_row = !tag9.last_col;

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        left_clk;
    logic        chroma_clk;
    logic [10:0] control_q;
    logic [79:0] column_q;
    logic [29:0] above_q;
    logic [39:0] p0_q;

    clock_gate u_left_gate (
      .clk(clk),
      .enable((pipe_enable && keep_row && tag9.row_first && tag9.col_before_last && tag9.port == 3'(p)) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(left_clk)
    );

    clock_gate u_chroma_gate (
      .clk(clk),
      .enable((pipe_enable && keep_row && tag9.row_first && tag9.col_last && tag9.block && tag9.port == 3'(p)) ||
              !rst_n),
      .test_enable(test_mode),
      .gated_clk(chroma_clk)
    );

    always_ff @(posedge left_clk) begin
      column_q <= right_column(horizontal_block);
      above_q <= {above_line[79:70], above_line[59:50], above_line[39:30]};
    end

    always_ff @(posedge chroma_clk)
      p0_q <= {horizontal_block[239:220], horizontal_block[199:180]};

    always_ff @(posedge pipe_clk)
      if (tag5.block && tag5.row_first && tag5.col_last && !tag5.last_col && tag5.port == 3'(p))
        control_q <= {vertical_control[18], vertical_control[20], vertical_control[17:11],
                            vertical_control[3:2]};

    assign rerun_controls[p] = control_q;
    assign left_columns[p] = column_q;
    assign left_aboves[p] = above_q;
    assign chroma_p0s[p] = p0_q;
  end

  assign deferred_chroma_p0 = chroma_p0s[tag8.port];
  assign left_column = left_columns[tag9.port];
  assign left_above = left_aboves[tag9.port];

  // READS
  // The rerun block is read at the end of stage 3 of the header step, a row's entry at the end of stages
  // 6 (chroma and left column) and 7 (luma) of its column 0. Each read is decided one step ahead.
  logic       rerun_read;
  logic       mix_read;
  logic       luma_read;
  logic       read_pending_q;
  logic [7:0] read_address_q;
  logic       read_now;

  assign rerun_read = tag2.header && !tag2.first_col;
  assign mix_read = tag5.busy && !tag5.header && tag5.col_first && !tag5.first_col && !tag5.row_drain;
  assign luma_read = tag6.busy && !tag6.header && tag6.col_first && !tag6.first_col && !tag6.row_first &&
                     !tag6.row_drain;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n)
      read_pending_q <= 1'b0;
    else
      read_pending_q <= rerun_read || mix_read || luma_read;
    read_address_q <= {tag2.port, 5'd0};
    if (mix_read)
      read_address_q <= {tag5.port, tag5.row[3:0], 1'b1};
    if (luma_read)
      read_address_q <= {tag6.port, tag6.row[3:0], 1'b0};
  end

  assign read_now = pipe_enable && read_pending_q;

  // PENDING WRITES
  // Two buffers fill at stage 5 (row 0 luma before the CTU-edge filter, the bottom row), two at stage 9.
  logic [79:0]  vertical_right_q;
  logic [79:0]  horizontal_right_q;
  logic [3:0]   load;
  logic [3:0]   pending_q;
  logic [3:0]   issue;
  logic [7:0]   address [4];
  logic [159:0] data [4];
  logic [3:0][7:0]   pending_address;
  logic [3:0][159:0] pending_data;

  always_ff @(posedge pipe_clk) begin
    vertical_right_q <= right_column(vertical_block);
    horizontal_right_q <= right_column(horizontal_block);
  end

  always_comb begin
    load[0] = tag5.block && tag5.col_last && !tag5.last_col && (tag5.row_first || tag5.row_last);
    load[1] = tag5.block && tag5.col_last && !tag5.last_col && tag5.row_last;
    load[2] = tag9.block && tag9.col_last && !tag9.last_col && tag9.row > 5'd1;
    load[3] = tag9.block && tag9.col_last && !tag9.last_col && !tag9.row_first;
    address[0] = {tag5.port, tag5.row[3:0], 1'b0};
    address[1] = {tag5.port, tag5.row[3:0], 1'b1};
    address[2] = {tag9.port, tag9.row[3:0] - 4'd1, 1'b0};
    address[3] = {tag9.port, tag9.row[3:0] - 4'd1, 1'b1};
    data[0] = vertical_block[159:0];
    data[1] = {vertical_right_q, vertical_block[239:160]};
    data[2] = horizontal_block[159:0];
    data[3] = {horizontal_right_q, horizontal_block[239:160]};
  end

  always_comb begin
    issue = '0;
    if (!read_pending_q)
      for (int n = 3; n >= 0; n--)
        if (pending_q[n])
          issue = 4'(1) << n;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      pending_q <= '0;
    else
      pending_q <= (pending_q & ~issue) | (pipe_enable ? load : '0);

  // A buffer is never refilled before its word has gone in. The check is off
  // until rst_n is known, because the domain reset comes from a register.
  pending_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                      !(pipe_enable && (load & pending_q & ~issue) != '0));

  for (genvar n = 0; n < 4; n++) begin : g_pending
    logic         load_clk;
    logic [7:0]   address_q;
    logic [159:0] data_q;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable((pipe_enable && load[n]) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      address_q <= address[n];
      data_q <= data[n];
    end

    assign pending_address[n] = address_q;
    assign pending_data[n] = data_q;
  end

  // BANKS
  logic [7:0]   write_address;
  logic [159:0] write_data;
  logic [159:0] ram_data;
  logic [159:0] held_data;

  always_comb begin
    write_address = pending_address[0];
    write_data = pending_data[0];
    for (int n = 1; n < 4; n++)
      if (issue[n]) begin
        write_address = pending_address[n];
        write_data = pending_data[n];
      end
  end

  for (genvar i = 0; i < 5; i++) begin : g_bank
    sram_256x32 u_ram (
      .clk(clk),
      .enable(read_now || issue != '0),
      .write(!read_pending_q),
      .address(read_pending_q ? read_address_q : write_address),
      .write_data(write_data[32 * i +: 32]),
      .read_data(ram_data[32 * i +: 32])
    );
  end

  read_hold #(
    .WIDTH(160)
  ) u_hold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .read_issued(read_now),
    .ram_data(ram_data),
    .data(held_data)
  );

  // READ REGISTERS
  logic [159:0] fresh_mix_q;
  logic [159:0] fresh_luma_q;
  logic [159:0] rerun_next_q;
  logic [319:0] deferred_held_q;

  always_ff @(posedge pipe_clk) begin
    if (tag7.busy && !tag7.header && tag7.col_first)
      fresh_mix_q <= held_data;
    if (tag8.busy && !tag8.header && tag8.col_first && !tag8.row_first)
      fresh_luma_q <= held_data;
    if (tag9.header)
      rerun_next_q <= horizontal_next[159:0];
    if (tag9.busy && !tag9.header && tag9.col_first)
      deferred_held_q <= tag9.row_first ? {deferred_fresh[319:160], rerun_next_q} : deferred_fresh;
  end

  // valid in stage 4 of the header step, where deblock_v takes them
  assign rerun_luma = held_data;
  assign rerun_control = rerun_controls[tag4.port];
  assign deferred_fresh = {fresh_mix_q, fresh_luma_q};
  assign deferred_held = deferred_held_q;

endmodule
