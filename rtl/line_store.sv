// Picture-wide bottom block row, vertically filtered, and the deblocked line above it.
module line_store #(
  parameter int LANES = 16
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  input  logic                  pipe_enable,
  input  logic [1:0]            phase,
  input  logic                  phase_advance,

  input  logic [12:0][66:0]     stage_tag,
  input  logic [239:0]          horizontal_block,
  input  logic [239:0]          horizontal_next,
  input  logic [319:0]          deferred_fresh,
  input  logic [319:0]          deferred_held,

  output logic [159:0]          above_luma,
  output logic [79:0]           above_chroma,
  output logic [79:0]           above_line,
  output logic                  slot_written,
  output logic [2:0]            slot_written_port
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

  // LANES
  if (LANES != 16 && LANES != 8 && LANES != 4) begin : g_lanes_not_accepted
    $fatal(1, "LANES = %0d is not accepted, use 4, 8 or 16", LANES);
  end

  localparam int PHASES = 16 / LANES;

  logic pipe_clk;
  tag_t tag3;
  tag_t tag4;
  tag_t tag7;
  tag_t tag8;
  tag_t tag9;

  assign tag3 = tag_t'(stage_tag[3]);
  assign tag4 = tag_t'(stage_tag[4]);
  assign tag7 = tag_t'(stage_tag[7]);
  assign tag8 = tag_t'(stage_tag[8]);
  assign tag9 = tag_t'(stage_tag[9]);

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(pipe_enable || !rst_n),
    .test_enable(test_mode),
    .gated_clk(pipe_clk)
  );

  // BOTTOM ROW READ ADDRESS
  // Input row 0 reads every window column and, in the header step, the deferred column. Below 16 lanes
  // the read is issued at stage ISSUE and moves on every cycle that is not a stall, so that it reaches
  // above_q at stage 5 four cycles after its issue.
  localparam int ISSUE = PHASES == 1 ? 1 : PHASES == 2 ? 3 : 4;

  tag_t       issue_tag;
  logic [7:0] read_address_q;                   // stage ISSUE
  logic [1:0] read_group_q;
  logic       read_valid_q;
  logic [7:0] station_address_q;                // stage 2, below 16 lanes phase 1 of stage ISSUE
  logic [1:0] station_group_q;
  logic       station_valid_q;
  logic       station_clk;
  logic       station_valid_clk;
  logic       data_clk;
  logic       bank_advance;                     // the banks may take a read
  logic [1:0] data_group;

  assign issue_tag = tag_t'(stage_tag[ISSUE - 1]);

  // Below 16 lanes the address station loads in phase 0 and keeps its valid for one cycle that is not a
  // stall, in which the banks read. The data station loads in the cycle after the read, which is never a
  // stall, and holds until the step edge at which above_q takes it.
  if (PHASES == 1) begin : g_step_read
    assign station_clk = pipe_clk;
    assign station_valid_clk = pipe_clk;
    assign data_clk = pipe_clk;
    assign bank_advance = pipe_enable;
    assign data_group = tag3.x[1:0];
  end else begin : g_cycle_read
    localparam logic [1:0] DATA_PHASE = 2'(2 % PHASES);

    clock_gate u_station_gate (
      .clk(clk),
      .enable(phase == 2'd0 || !rst_n),
      .test_enable(test_mode),
      .gated_clk(station_clk)
    );

    clock_gate u_valid_gate (
      .clk(clk),
      .enable(phase_advance || !rst_n),
      .test_enable(test_mode),
      .gated_clk(station_valid_clk)
    );

    clock_gate u_data_gate (
      .clk(clk),
      .enable(phase == DATA_PHASE || !rst_n),
      .test_enable(test_mode),
      .gated_clk(data_clk)
    );

    assign bank_advance = phase_advance;
    assign data_group = station_group_q;
  end

  always_ff @(posedge pipe_clk) begin
    read_address_q <= issue_tag.x[9:2];
    read_group_q <= issue_tag.x[1:0];
    if (!rst_n)
      read_valid_q <= 1'b0;
    else
      read_valid_q <= ((issue_tag.header && !issue_tag.first_col) || (issue_tag.block && issue_tag.row_first)) &&
                      !issue_tag.first_row;
  end

  always_ff @(posedge station_clk) begin
    station_address_q <= read_address_q;
    station_group_q <= read_group_q;
  end

  always_ff @(posedge station_valid_clk)
    if (!rst_n)
      station_valid_q <= 1'b0;
    else
      station_valid_q <= read_valid_q && phase == 2'd0;

  // DEBLOCKED-ABOVE READ ADDRESS
  // One read per word: the header step, then every column that starts a word.
  // The header of the first slot of a row has no deferred column and reads nothing. Its read would
  // come right before the read of column 0, and two reads in a row can hold a buffered write past
  // the next load (a word end followed two steps later by the last output column).
  logic [7:0] above_address_q;                  // stage 5
  logic       above_valid_q;
  logic [7:0] above_station_address_q;          // stage 6
  logic       above_station_valid_q;

  always_ff @(posedge pipe_clk) begin
    above_address_q <= tag4.x[9:2];
    above_station_address_q <= above_address_q;
    if (!rst_n) begin
      above_valid_q <= 1'b0;
      above_station_valid_q <= 1'b0;
    end else begin
      above_valid_q <= (tag4.header && !tag4.first_col) || (tag4.row_first && tag4.block && tag4.x[1:0] == 2'd0);
      above_station_valid_q <= above_valid_q;
    end
  end

  // WRITE REQUESTS
  logic         write_column;
  logic         write_deferred;
  logic         last_output;
  logic [79:0]  block_line;
  logic [79:0]  deferred_line;
  logic [79:0]  even_chroma_q;
  logic [319:0] above_word_q;                   // deblocked-above word being assembled
  logic [319:0] above_word;
  logic [159:0] first_keep_q;
  logic [159:0] last_keep_q;
  logic [3:0]   luma_load;
  logic [1:0]   chroma_load;
  logic         above_load;
  logic [159:0] chroma_pair;

  function automatic logic [79:0] bottom_line(input logic [239:0] block);
    bottom_line = {block[239:220], block[199:180], block[159:120]};
  endfunction

  assign write_column = tag9.block && tag9.row_last && (tag9.last_col || !tag9.col_last);
  assign write_deferred = write_column && tag9.col_first && !tag9.first_col;
  assign last_output = tag9.last_col ? tag9.col_last : tag9.col_before_last;
  assign block_line = bottom_line(horizontal_block);
  assign deferred_line = bottom_line(deferred_held[239:0]);

  always_comb begin
    luma_load = '0;
    if (write_column)
      luma_load[tag9.x[1:0]] = 1'b1;
    if (write_deferred)
      luma_load[2] = 1'b1;
    chroma_load = '0;
    if (write_column && tag9.x[0])
      chroma_load[tag9.x[1]] = 1'b1;
    above_load = write_column && (tag9.x[1:0] == 2'd3 || last_output);
  end

  // the pair word holds Cb then Cr, even column first
  always_comb begin
    logic [79:0] even;
    even = write_deferred ? deferred_fresh[239:160] : even_chroma_q;
    chroma_pair = {horizontal_next[239:200], even[79:40], horizontal_next[199:160], even[39:0]};
  end

  always_comb begin
    above_word = above_word_q;
    if (write_deferred) begin
      above_word[159:0] = first_keep_q;
      above_word[239:160] = deferred_line;
    end
    // Pick the slot by compare, not by a part-select at a variable offset. Yosys writes that select
    // back as a negative-offset part-select, which Verilator evaluates wrongly.
    for (int slot = 0; slot < 4; slot++)
      if (tag9.x[1:0] == 2'(slot))
        above_word[80 * slot +: 80] = block_line;
    if (last_output && tag9.x[1:0] == 2'd1)
      above_word[319:160] = last_keep_q;
  end

  always_ff @(posedge pipe_clk) begin
    even_chroma_q <= horizontal_next[239:160];
    if (write_column)
      above_word_q <= above_word;
  end

  // PENDING WRITES
  // Each bank group buffers one word; reads have the bank first and a write goes in the next free cycle.
  logic [3:0]        luma_read;
  logic [1:0]        chroma_read;
  logic              above_read;
  logic [3:0]        luma_pending_q;
  logic [1:0]        chroma_pending_q;
  logic              above_pending_q;
  logic [3:0]        luma_issue;
  logic [1:0]        chroma_issue;
  logic              above_issue;
  logic [3:0][7:0]   luma_write_address_q;
  logic [3:0][159:0] luma_write_data_q;
  logic [1:0][7:0]   chroma_write_address_q;
  logic [1:0][159:0] chroma_write_data_q;
  logic [7:0]        above_write_address_q;
  logic [2:0]        above_write_port_q;
  logic [319:0]      above_write_data_q;

  logic [3:0]        luma_reserved;              // the station holds a read for the group
  logic [1:0]        chroma_reserved;

  always_comb begin
    luma_reserved = '0;
    chroma_reserved = '0;
    if (station_valid_q) begin
      luma_reserved[station_group_q] = 1'b1;
      chroma_reserved[station_group_q[1]] = 1'b1;
    end
  end

  assign luma_read = bank_advance ? luma_reserved : '0;
  assign chroma_read = bank_advance ? chroma_reserved : '0;
  assign above_read = pipe_enable && above_station_valid_q;
  assign luma_issue = luma_pending_q & ~luma_reserved;
  assign chroma_issue = chroma_pending_q & ~chroma_reserved;
  assign above_issue = above_pending_q && !above_station_valid_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      luma_pending_q <= '0;
      chroma_pending_q <= '0;
      above_pending_q <= 1'b0;
    end else begin
      luma_pending_q <= (luma_pending_q & ~luma_issue) | (pipe_enable ? luma_load : '0);
      chroma_pending_q <= (chroma_pending_q & ~chroma_issue) | (pipe_enable ? chroma_load : '0);
      above_pending_q <= (above_pending_q && !above_issue) || (pipe_enable && above_load);
    end

  // A buffer is never refilled before its word has gone in. The check is off
  // until rst_n is known, because the domain reset comes from a register.
  pending_overflow : assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
                                      !(pipe_enable && ((luma_load & luma_pending_q & ~luma_issue) != '0 ||
                                                        (chroma_load & chroma_pending_q & ~chroma_issue) != '0 ||
                                                        (above_load && above_pending_q && !above_issue))));

  for (genvar g = 0; g < 4; g++) begin : g_luma_pending
    logic         load_clk;
    logic [7:0]   address_q;
    logic [159:0] data_q;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable((pipe_enable && luma_load[g]) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      address_q <= tag9.x[9:2];
      data_q <= write_deferred && g == 2 ? deferred_fresh[159:0] : horizontal_next[159:0];
    end

    assign luma_write_address_q[g] = address_q;
    assign luma_write_data_q[g] = data_q;
  end

  for (genvar g = 0; g < 2; g++) begin : g_chroma_pending
    logic         load_clk;
    logic [7:0]   address_q;
    logic [159:0] data_q;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable((pipe_enable && chroma_load[g]) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(load_clk)
    );

    always_ff @(posedge load_clk) begin
      address_q <= tag9.x[9:2];
      data_q <= chroma_pair;
    end

    assign chroma_write_address_q[g] = address_q;
    assign chroma_write_data_q[g] = data_q;
  end

  logic above_load_clk;

  clock_gate u_above_gate (
    .clk(clk),
    .enable((pipe_enable && above_load) || !rst_n),
    .test_enable(test_mode),
    .gated_clk(above_load_clk)
  );

  always_ff @(posedge above_load_clk) begin
    above_write_address_q <= tag9.x[9:2];
    above_write_port_q <= tag9.port;
    above_write_data_q <= above_word;
  end

  // BANKS
  logic [3:0][159:0] luma_ram;
  logic [3:0][159:0] luma_held;
  logic [1:0][159:0] chroma_ram;
  logic [1:0][159:0] chroma_held;
  logic [319:0]      above_ram;
  logic [319:0]      above_held;

  for (genvar i = 0; i < 20; i++) begin : g_luma
    localparam int GROUP = i / 5;
    localparam int BANK = i % 5;

    sram_256x32 u_ram (
      .clk(clk),
      .enable(luma_read[GROUP] || luma_issue[GROUP]),
      .write(luma_issue[GROUP]),
      .address(luma_reserved[GROUP] ? station_address_q : luma_write_address_q[GROUP]),
      .write_data(luma_write_data_q[GROUP][32 * BANK +: 32]),
      .read_data(luma_ram[GROUP][32 * BANK +: 32])
    );
  end

  for (genvar i = 0; i < 10; i++) begin : g_chroma
    localparam int GROUP = i / 5;
    localparam int BANK = i % 5;

    sram_256x32 u_ram (
      .clk(clk),
      .enable(chroma_read[GROUP] || chroma_issue[GROUP]),
      .write(chroma_issue[GROUP]),
      .address(chroma_reserved[GROUP] ? station_address_q : chroma_write_address_q[GROUP]),
      .write_data(chroma_write_data_q[GROUP][32 * BANK +: 32]),
      .read_data(chroma_ram[GROUP][32 * BANK +: 32])
    );
  end

  for (genvar i = 0; i < 5; i++) begin : g_above
    sram_256x64 u_ram (
      .clk(clk),
      .enable(above_read || above_issue),
      .write(above_issue),
      .address(above_station_valid_q ? above_station_address_q : above_write_address_q),
      .write_data(above_write_data_q[64 * i +: 64]),
      .read_data(above_ram[64 * i +: 64])
    );
  end

  // HOLD REGISTERS
  for (genvar g = 0; g < 4; g++) begin : g_luma_hold
    read_hold #(
      .WIDTH(160)
    ) u_hold (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .read_issued(luma_read[g]),
      .ram_data(luma_ram[g]),
      .data(luma_held[g])
    );
  end

  for (genvar g = 0; g < 2; g++) begin : g_chroma_hold
    read_hold #(
      .WIDTH(160)
    ) u_hold (
      .clk(clk),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .read_issued(chroma_read[g]),
      .ram_data(chroma_ram[g]),
      .data(chroma_held[g])
    );
  end

  read_hold #(
    .WIDTH(320)
  ) u_above_hold (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .read_issued(above_read),
    .ram_data(above_ram),
    .data(above_held)
  );

  // BOTTOM ROW DATA STATION
  logic [159:0] luma_station_q;                 // stage 4
  logic [79:0]  chroma_station_q;

  always_ff @(posedge data_clk) begin
    luma_station_q <= luma_held[data_group];
    chroma_station_q <= data_group[0] ? {chroma_held[data_group[1]][159:120], chroma_held[data_group[1]][79:40]}
                                      : {chroma_held[data_group[1]][119:80], chroma_held[data_group[1]][39:0]};
  end

  assign above_luma = luma_station_q;
  assign above_chroma = chroma_station_q;

  // DEBLOCKED-ABOVE DATA STATION
  logic [319:0] above_station_q;                // stage 8
  logic [319:0] above_data_q;                   // stage 9
  logic [319:0] above_next;
  logic [79:0]  above_line_q;
  logic [159:0] first_keep;

  // The previous slot of the row writes the first word of this window late in its last row, which can
  // be after this slot read it. The last written word is taken instead when it is that word.
  assign first_keep = above_write_address_q == tag9.x[9:2] && above_write_port_q == tag9.port
                      ? above_write_data_q[159:0] : above_data_q[159:0];

  assign above_next = tag8.header || (tag8.row_first && tag8.block && tag8.x[1:0] == 2'd0) ? above_station_q
                                                                                          : above_data_q;

  always_ff @(posedge pipe_clk) begin
    if (tag7.header || (tag7.row_first && tag7.block && tag7.x[1:0] == 2'd0))
      above_station_q <= above_held;
    above_data_q <= above_next;
    above_line_q <= above_next[80 * tag8.x[1:0] +: 80];
    if (tag9.header)
      first_keep_q <= first_keep;
    if (tag9.row_first && tag9.col_last)
      last_keep_q <= above_data_q[319:160];
  end

  assign above_line = above_line_q;

  // SLOT WRITTEN
  logic       written_wait_q;
  logic [2:0] written_port_q;
  logic       written_pulse_q;

  always_ff @(posedge clk)
    if (!rst_n) begin
      written_wait_q <= 1'b0;
      written_pulse_q <= 1'b0;
    end else begin
      written_pulse_q <= 1'b0;
      if (pipe_enable && tag9.slot_last) begin
        written_wait_q <= 1'b1;
        written_port_q <= tag9.port;
      end else if (written_wait_q && luma_pending_q == '0 && chroma_pending_q == '0 && !above_pending_q) begin
        written_wait_q <= 1'b0;
        written_pulse_q <= 1'b1;
      end
    end

  assign slot_written = written_pulse_q;
  assign slot_written_port = written_port_q;

endmodule
