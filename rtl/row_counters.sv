// Filtered-CTU counters of the eight row cores, registered at the east edge.
module row_counters (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        picture_start,
  input  logic [8:0]  cfg_ctu_rows,

  input  logic        slot_output_done,
  input  logic [7:0]  slot_output_row,
  input  logic [7:0]  slot_output_col,
  input  logic        slot_output_last_col,
  input  logic        slot_output_last_row,

  output logic [15:0] ref_progress [8]
);

  // CTUS FINISHED BY ONE SLOT
  // Slot k of row r finishes CTU k-1 of row r-1, and the last slot also CTU
  // N-1. The last picture row counts its own CTUs in the same way.
  logic [1:0] increment;
  logic [2:0] above_port;
  logic [2:0] own_port;
  logic       counts_above;
  logic       counts_own;

  assign increment = 2'(slot_output_col != 8'd0) + 2'(slot_output_last_col);
  assign above_port = slot_output_row[2:0] - 3'd1;
  assign own_port = slot_output_row[2:0];
  assign counts_above = slot_output_done && slot_output_row != 8'd0;
  assign counts_own = slot_output_done && slot_output_last_row;

  // HOLD-BACK OF THE LAST ROW
  // When the picture has nine rows or more, the last row's counts wait until
  // the last slot of row R-8 has counted row R-9, the same core's previous
  // row, in full.
  logic       hold_q;
  logic [8:0] held_q;
  logic [7:0] release_row_q;
  logic [2:0] held_port_q;
  logic       release_now;

  assign release_now = hold_q && slot_output_done && slot_output_last_col && slot_output_row == release_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= 1'b0;
      held_q <= 9'd0;
      release_row_q <= 8'd0;
      held_port_q <= 3'd0;
    end else if (picture_start) begin
      hold_q <= cfg_ctu_rows >= 9'd9;
      held_q <= 9'd0;
      release_row_q <= 8'(cfg_ctu_rows - 9'd8);
      held_port_q <= 3'(cfg_ctu_rows - 9'd1);
    end else if (release_now) begin
      hold_q <= 1'b0;
      held_q <= 9'd0;
    end else if (counts_own && hold_q) begin
      held_q <= held_q + 9'(increment);
    end
  end

  // COUNTERS
  for (genvar n = 0; n < 8; n++) begin : g_port
    logic [9:0] addend;

    always_comb begin
      addend = 10'd0;
      if (counts_above && above_port == 3'(n)) begin
        addend = 10'(increment);
        if (release_now && held_port_q == 3'(n)) begin
          addend = 10'(increment) + 10'(held_q);
        end
      end else if (counts_own && !hold_q && own_port == 3'(n)) begin
        addend = 10'(increment);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ref_progress[n] <= 16'd0;
      end else begin
        ref_progress[n] <= ref_progress[n] + 16'(addend);
      end
    end
  end

endmodule
