// Row port: pin registers, transfer tracking and the port's turn on the collector.
module row_port #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_next_n,     // rst_n of the next cycle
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
  logic       owner_q;
  logic       owner_next;
  logic       continue_ok_q;
  logic       follow_q;            // a header taken at the last edge follows on
  logic       release_pending_q;   // last block gone, turn kept for a header taken with it

  logic [7:0] column_q;            // CTU column of the transfer at the pin
  logic [4:0] row_group_q;         // CTU row of the transfer at the pin, over 8
  logic [7:0] row_q;
  logic       last_column_q;
  logic       last_row_q;
  logic [4:0] block_column_q;
  logic [3:0] block_row_q;
  logic [4:0] columns_minus1_q;
  logic [3:0] rows_minus1_q;

  // PIN ENTRIES
  // Both entries load straight from the pins. An entry is written at every
  // edge at which ready is high, whether or not valid is, and the two
  // entries take turns. Whether a beat came is known one cycle later from
  // the entry's valid bit, so every beat is tracked in the cycle after it
  // is taken (its arrival).
  logic       write_pointer_q;     // entry that the next ready edge writes
  logic [1:0] write_q;             // clock-gate enables, one per entry
  logic [1:0] fresh_q;             // entry written at the last edge
  logic [1:0] held_q;              // entry holds a beat from before the last edge
  logic [1:0] entry_header_q;      // kind of the beat in each entry
  logic [1:0] entry_last_q;
  logic [1:0] occupied;
  logic       head;
  logic       fresh_entry;

  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic         entry_clk;
    logic [271:0] data_q;
    logic         valid_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (write_q[i]),
      .test_enable(test_mode),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data_q <= row_data;
      valid_q <= row_valid;
    end

    assign occupied[i] = fresh_q[i] ? valid_q : held_q[i];
  end

  assign row_ready = ready_q;

  // When both entries hold beats, the one that the next write would take is
  // the older.
  assign head = &occupied ? write_pointer_q : occupied[1];
  assign fresh_entry = fresh_q[1];

  // ARRIVAL
  logic         arrived;
  logic [15:0]  arrival_position;
  logic         header_arrival;
  logic         block_arrival;
  logic         last_arrival;
  logic         column_end;
  logic         row_end;
  logic         position_mismatch;

  assign arrived = |(fresh_q & occupied);
  assign arrival_position = fresh_entry ? g_entry[1].data_q[15:0] : g_entry[0].data_q[15:0];
  assign header_arrival = arrived && state_q == EXPECT_HEADER;
  assign block_arrival = arrived && state_q == BLOCKS;
  assign column_end = block_column_q == columns_minus1_q;
  assign row_end = block_row_q == rows_minus1_q;
  assign last_arrival = block_arrival && column_end && row_end;
  assign position_mismatch = arrival_position != {row_q, column_q};

  // Kind of each beat, kept for as long as it waits in its entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (fresh_q[i]) begin
        entry_header_q[i] <= state_q == EXPECT_HEADER;
        entry_last_q[i] <= last_arrival;
      end
    end
  end

  // OFFER
  // A header leaves with the position the port expects, so a wrong ctu_x or
  // ctu_y is reported and then processed as the expected transfer. The
  // position cannot move on before the header has left, because every
  // transfer has four blocks or more and the entries hold two beats.
  logic [271:0] head_data;
  logic         pop;
  logic         pop_header;
  logic         pop_last;

  assign head_data = head ? g_entry[1].data_q : g_entry[0].data_q;
  assign offer = (owner_q || grant) && |occupied;
  assign offer_header = fresh_q[head] ? state_q == EXPECT_HEADER : entry_header_q[head];
  assign offer_last = fresh_q[head] ? last_arrival : entry_last_q[head];
  assign offer_data = {head_data[271:16], offer_header ? {row_q, column_q} : head_data[15:0]};
  assign pop = offer && advance;
  assign pop_header = pop && offer_header;
  assign pop_last = pop && offer_last;

  // TURN ON THE COLLECTOR
  // The port keeps its turn into the next transfer when that header is taken
  // at the pins no later than the edge at which the last block leaves. A
  // header taken at that same edge is seen only in the next cycle, so the
  // turn is held one cycle more and given back then if no header came.
  // follow_q is registered at the edge that takes the header, from the same
  // terms as ready, so both agree.
  logic follow_on;
  logic header_possible;
  logic release_later;
  logic release_now;

  assign follow_on = header_arrival && follow_q;
  assign header_possible = ready_q && state_next == EXPECT_HEADER;
  assign release_later = pop_last && state_next != BLOCKS && header_possible && continue_ok_q;
  assign release_now = (pop_last || release_pending_q) && state_next != BLOCKS && !release_later;

  always_comb begin
    state_next = state_q;
    case (state_q)
      EXPECT_HEADER: begin
        if (header_arrival) begin
          state_next = follow_on ? BLOCKS : WAIT_GRANT;
        end
      end
      WAIT_GRANT: begin
        if (grant) begin
          state_next = BLOCKS;
        end
      end
      BLOCKS: begin
        if (last_arrival) begin
          state_next = EXPECT_HEADER;
        end
      end
      default: begin
        state_next = EXPECT_HEADER;
      end
    endcase
  end

  always_comb begin
    owner_next = owner_q;
    if (grant) begin
      owner_next = 1'b1;
    end else if (release_now) begin
      owner_next = 1'b0;
    end
  end

  // READY
  // Ready is a flop and cannot see the beat taken at this edge. The entry
  // that the next edge writes must be free without counting on a pop then,
  // and a header taken at this edge must not be followed by a block unless
  // it follows on.
  logic       write_pointer_next;
  logic       write_free;
  logic       follow_next;
  logic       ready_next;

  assign write_pointer_next = ready_q ? !write_pointer_q : write_pointer_q;
  assign write_free = !occupied[write_pointer_next] || (pop && head == write_pointer_next);
  assign follow_next = owner_next && continue_ok_q;
  assign ready_next = rst_next_n && write_free && state_next != WAIT_GRANT && (!header_possible || follow_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= EXPECT_HEADER;
      owner_q <= 1'b0;
      ready_q <= 1'b0;
      write_q <= 2'b00;
      write_pointer_q <= 1'b0;
      fresh_q <= 2'b00;
      held_q <= 2'b00;
      follow_q <= 1'b0;
      release_pending_q <= 1'b0;
    end else begin
      state_q <= state_next;
      owner_q <= owner_next;
      ready_q <= ready_next;
      write_q[0] <= ready_next && !write_pointer_next;
      write_q[1] <= ready_next && write_pointer_next;
      write_pointer_q <= write_pointer_next;
      fresh_q <= write_q;
      held_q[0] <= occupied[0] && !(pop && !head);
      held_q[1] <= occupied[1] && !(pop && head);
      follow_q <= follow_next;
      release_pending_q <= release_later;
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
      if (last_arrival) begin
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
    end else if (header_arrival) begin
      block_column_q <= 5'd0;
      block_row_q <= 4'd0;
    end else if (block_arrival) begin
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
      last_beat <= last_arrival;
      header_error <= header_arrival && position_mismatch;
      header_taken <= pop_header;
      last_pop <= pop_last;
      released <= release_now;
    end
  end

  assign header_waiting = state_q == WAIT_GRANT && !owner_q;

endmodule
