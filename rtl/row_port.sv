// Row port: pin buffer, transfer tracking and the port's turn on the collector.
module row_port #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // PIN
  input  logic         row_valid,
  input  logic [271:0] row_data,
  output logic         row_ready,

  // CONFIGURATION
  input  logic [10:0]  cfg_width_blocks,
  input  logic [10:0]  cfg_height_blocks,
  input  logic [2:0]   cfg_ctu_log2,
  input  logic [8:0]   cfg_ctu_cols,
  input  logic [8:0]   cfg_ctu_rows,

  // SCHEDULER
  input  logic         grant,
  input  logic [8:0]   limit,          // a transfer of this row below it may follow on
  output logic         header_waiting,
  output logic         last_beat,
  output logic         header_error,
  output logic         header_taken,
  output logic         last_pop,
  output logic         released,

  // COLLECTOR
  input  logic         advance,
  output logic         offer,
  output logic [271:0] offer_data,
  output logic         offer_header,
  output logic         offer_last
);

  typedef enum logic [1:0] {
    EXPECT_HEADER = 2'd0,
    WAIT_GRANT    = 2'd1,
    BLOCKS        = 2'd2
  } pin_state_t;

  localparam logic [2:0] PORT_INDEX = 3'(PORT);

  pin_state_t state_q;
  pin_state_t state_next;
  logic       ready_q;
  logic       alive_q;
  logic       owner_q;
  logic       continue_ok_q;

  logic [7:0] column_q;            // CTU column of the transfer at the pin
  logic [4:0] row_group_q;         // CTU row of the transfer at the pin, over 8
  logic [7:0] row_q;
  logic       last_column_q;
  logic       last_row_q;
  logic [4:0] block_column_q;
  logic [3:0] block_row_q;
  logic [4:0] columns_minus1_q;
  logic [3:0] rows_minus1_q;

  // PIN HANDSHAKE
  logic accept;
  logic header_accept;
  logic block_accept;
  logic column_end;
  logic row_end;
  logic last_accept;
  logic position_mismatch;

  assign accept = row_valid && ready_q;
  assign header_accept = accept && state_q == EXPECT_HEADER;
  assign block_accept = accept && state_q == BLOCKS;
  assign column_end = block_column_q == columns_minus1_q;
  assign row_end = block_row_q == rows_minus1_q;
  assign last_accept = block_accept && column_end && row_end;
  assign position_mismatch = row_data[7:0] != column_q || row_data[15:8] != row_q;
  assign row_ready = ready_q && rst_n;

  // BUFFER
  logic         write_pointer_q;
  logic         read_pointer_q;
  logic [1:0]   count_q;
  logic [1:0]   count_next;
  logic         pop;
  logic         pop_header;
  logic         pop_last;
  logic [271:0] write_data;

  assign offer = (owner_q || grant) && count_q != 2'd0;
  assign pop = offer && advance;
  assign pop_header = pop && offer_header;
  assign pop_last = pop && offer_last;
  assign count_next = count_q + 2'(accept) - 2'(pop);

  // A header leaves with the position the port expects, so a wrong ctu_x or
  // ctu_y is reported and then processed as the expected transfer.
  assign write_data = {row_data[271:16], header_accept ? {row_q, column_q} : row_data[15:0]};

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic [271:0] data_q;
    logic         header_q;
    logic         last_q;
    logic         write_enable;
    logic         entry_clk;

    assign write_enable = (accept && write_pointer_q == 1'(i)) || !rst_n;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_enable),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= write_data;
      header_q <= state_q == EXPECT_HEADER;
      last_q <= last_accept;
    end
  end

  assign offer_data = read_pointer_q ? g_entry[1].data_q : g_entry[0].data_q;
  assign offer_header = read_pointer_q ? g_entry[1].header_q : g_entry[0].header_q;
  assign offer_last = read_pointer_q ? g_entry[1].last_q : g_entry[0].last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q <= 1'b0;
      count_q <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer_q <= !write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= !read_pointer_q;
      end
      count_q <= count_next;
    end
  end

  // TURN ON THE COLLECTOR
  // The port keeps its turn into the next transfer when that header arrives
  // before the last block has left and the scheduler's limit allows it.
  logic follow_on;
  logic keep_turn;
  logic release_now;

  assign follow_on = header_accept && owner_q && continue_ok_q;
  assign keep_turn = state_q == BLOCKS || follow_on;
  assign release_now = pop_last && !keep_turn;

  always_comb begin
    state_next = state_q;
    case (state_q)
      EXPECT_HEADER: begin
        if (header_accept) begin
          state_next = follow_on ? BLOCKS : WAIT_GRANT;
        end
      end
      WAIT_GRANT: begin
        if (grant) begin
          state_next = BLOCKS;
        end
      end
      BLOCKS: begin
        if (last_accept) begin
          state_next = EXPECT_HEADER;
        end
      end
      default: begin
        state_next = EXPECT_HEADER;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= EXPECT_HEADER;
      owner_q <= 1'b0;
      ready_q <= 1'b0;
      alive_q <= 1'b0;
    end else begin
      state_q <= state_next;
      alive_q <= 1'b1;
      if (grant) begin
        owner_q <= 1'b1;
      end else if (release_now) begin
        owner_q <= 1'b0;
      end
      ready_q <= alive_q && state_next != WAIT_GRANT && count_next <= 2'd1;
    end
  end

  // Next transfer index and row check for the follow-on decision. While the
  // blocks of transfer k arrive the next one is k+1, afterwards column_q.
  logic [8:0] next_column;
  logic       same_row;

  assign next_column = state_q == BLOCKS ? 9'(column_q) + 9'd1 : 9'(column_q);
  assign same_row = state_q == BLOCKS ? !last_column_q : column_q != 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      continue_ok_q <= 1'b0;
    end else begin
      continue_ok_q <= same_row && next_column < limit;
    end
  end

  // TRANSFER POSITION
  // Port n carries rows n, n+8 and so on, so only the row over 8 is stored.
  assign row_q = {row_group_q, PORT_INDEX};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_q <= 8'd0;
      row_group_q <= 5'd0;
      last_column_q <= 1'b0;
      last_row_q <= 1'b0;
    end else begin
      if (last_accept) begin
        if (last_column_q) begin
          column_q <= 8'd0;
          row_group_q <= last_row_q ? 5'd0 : row_group_q + 5'd1;
        end else begin
          column_q <= column_q + 8'd1;
        end
      end
      last_column_q <= 9'(column_q) + 9'd1 == cfg_ctu_cols;
      last_row_q <= 9'(row_q) + 9'd8 >= cfg_ctu_rows;
    end
  end

  // WINDOW SIZE
  // Two register stages. The first block after a position change still sees
  // the old size, which is harmless because every window is at least two
  // blocks wide and two high.
  logic [2:0]  block_log2;
  logic [2:0]  shift;
  logic [4:0]  ctu_blocks;
  logic [8:0]  column_offset_q;     // B*k over 4
  logic [9:0]  row_offset_q;        // B*r over 4
  logic        first_column_q;
  logic        single_column_q;
  logic [11:0] rows_left;

  assign block_log2 = cfg_ctu_log2 - 3'd2;
  assign shift = cfg_ctu_log2 - 3'd4;
  assign ctu_blocks = 5'd1 << block_log2;
  assign rows_left = 12'(cfg_height_blocks) - {row_offset_q, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_offset_q <= 9'd0;
      row_offset_q <= 10'd0;
      first_column_q <= 1'b1;
      single_column_q <= 1'b0;
      columns_minus1_q <= 5'd0;
      rows_minus1_q <= 4'd0;
    end else begin
      column_offset_q <= 9'(column_q) << shift;
      row_offset_q <= 10'(row_q) << shift;
      first_column_q <= column_q == 8'd0;
      single_column_q <= cfg_ctu_cols == 9'd1;

      if (single_column_q) begin
        columns_minus1_q <= 5'(cfg_width_blocks - 11'd1);
      end else if (first_column_q) begin
        columns_minus1_q <= ctu_blocks - 5'd2;
      end else if (last_column_q) begin
        columns_minus1_q <= 5'(cfg_width_blocks - {column_offset_q, 2'b00});
      end else begin
        columns_minus1_q <= ctu_blocks - 5'd1;
      end

      if (rows_left >= 12'(ctu_blocks)) begin
        rows_minus1_q <= 4'(ctu_blocks - 5'd1);
      end else begin
        rows_minus1_q <= 4'(rows_left - 12'd1);
      end
    end
  end

  // BLOCK COUNT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_column_q <= 5'd0;
      block_row_q <= 4'd0;
    end else if (header_accept) begin
      block_column_q <= 5'd0;
      block_row_q <= 4'd0;
    end else if (block_accept) begin
      if (column_end) begin
        block_column_q <= 5'd0;
        block_row_q <= block_row_q + 4'd1;
      end else begin
        block_column_q <= block_column_q + 5'd1;
      end
    end
  end

  // SCHEDULER EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_beat <= 1'b0;
      header_error <= 1'b0;
      header_taken <= 1'b0;
      last_pop <= 1'b0;
      released <= 1'b0;
    end else begin
      last_beat <= last_accept;
      header_error <= header_accept && position_mismatch;
      header_taken <= pop_header;
      last_pop <= pop_last;
      released <= release_now;
    end
  end

  assign header_waiting = state_q == WAIT_GRANT && !owner_q;

endmodule
