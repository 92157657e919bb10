// Scheduler: per-port row counters, lag compare, pick and grant, picture barrier and slot descriptor.
module scheduler (
  input  logic        clk,
  input  logic        rst_n,

  // REGISTER BLOCK
  input  logic        enable,
  input  logic        start_pending,
  input  logic [10:0] pending_width_blocks,
  input  logic [10:0] pending_height_blocks,
  input  logic [2:0]  pending_ctu_log2,
  input  logic [8:0]  pending_ctu_cols,
  input  logic [8:0]  pending_ctu_rows,
  input  logic [1:0]  pending_lag,
  output logic        start_taken,       // also starts the picture in the row counters
  output logic        picture_done,
  output logic        busy,
  output logic        header_error_event,

  // CONFIGURATION
  output logic [10:0] cfg_width_blocks,
  output logic [10:0] cfg_height_blocks,
  output logic [2:0]  cfg_ctu_log2,
  output logic [8:0]  cfg_ctu_cols,
  output logic [8:0]  cfg_ctu_rows,

  // PORT EVENTS, after the collector's station
  input  logic [7:0]  header_waiting,
  input  logic [7:0]  last_beat,
  input  logic [7:0]  header_error,
  input  logic [7:0]  header_taken,
  input  logic [7:0]  last_pop,
  input  logic [7:0]  released,
  output logic [7:0]  grant,
  output logic [8:0]  limit [8],

  // COLLECTOR
  input  logic        last_taken,
  input  logic        header_loading,
  input  logic [15:0] loading_position,

  // SLOT DESCRIPTOR
  output logic [7:0]  slot_row,
  output logic [7:0]  slot_col,
  output logic        slot_first_col,
  output logic        slot_last_col,
  output logic        slot_first_row,
  output logic        slot_last_row,
  output logic        slot_picture_start,

  // PIPELINE
  input  logic        slot_written,
  input  logic [2:0]  slot_written_port,
  input  logic        slot_output_done,
  input  logic [2:0]  slot_output_port,
  input  logic        slot_output_last_col,
  input  logic        slot_output_last_row,
  input  logic        pipe_empty
);

  // PICTURE STATE
  logic       running_q;
  logic [1:0] lag_q;
  logic [8:0] cols_minus1_q;
  logic [8:0] rows_minus1_q;

  // PER-PORT COUNTERS
  logic [5:0] row_group [8];     // row held over 8, R and above once the port is done
  logic [8:0] picture_row [8];
  logic [8:0] issued [8];        // headers taken into the collector in this row
  logic [8:0] received [8];      // last beats accepted at the pin in this row
  logic [8:0] written [8];       // slots of this row with their last write done
  logic [8:0] accepted [8];      // slots of this row with their last beat accepted on the stream
  logic [8:0] completed [8];     // slots of this row both written and accepted
  logic [8:0] threshold [8];     // issued + lag + 1
  logic [2:0] oldest_q;          // port holding the oldest row

  // GRANT STATE
  logic       owner_valid_q;
  logic [2:0] owner_q;
  logic [2:0] tails_q;           // last beats popped, not yet taken by the pipeline
  logic       pick_valid_q;
  logic [2:0] pick_port_q;

  // ELIGIBILITY
  logic [7:0] eligible;
  logic [8:0] limit_next [8];

  for (genvar n = 0; n < 8; n++) begin : g_eligible
    localparam int ABOVE = (n + 7) % 8;

    logic       first_row;
    logic       above_finished;
    logic       above_current;
    logic       lag_met;
    logic       in_picture;
    logic       masked;
    logic       all_received;
    logic [8:0] above_slack;

    assign first_row = picture_row[n] == 9'd0;
    assign above_finished = picture_row[ABOVE] >= picture_row[n];
    assign above_current = picture_row[ABOVE] + 9'd1 == picture_row[n];
    assign lag_met = first_row || above_finished || (above_current && completed[ABOVE] >= threshold[n]);
    assign in_picture = picture_row[n] <= rows_minus1_q && issued[n] <= cols_minus1_q;
    assign masked = owner_valid_q && owner_q == 3'(n) && !released[n];
    assign all_received = received[n] == issued[n];
    assign eligible[n] = running_q && enable && header_waiting[n] && in_picture && lag_met && !masked && all_received;

    assign above_slack = completed[ABOVE] > 9'(lag_q) ? completed[ABOVE] - 9'(lag_q) : 9'd0;

    always_comb begin
      if (!running_q || !enable) begin
        limit_next[n] = 9'd0;
      end else if (first_row || above_finished) begin
        limit_next[n] = 9'h1FF;
      end else if (above_current) begin
        limit_next[n] = above_slack;
      end else begin
        limit_next[n] = 9'd0;
      end
    end
  end

  // PICK
  // Rows in the picture sit on consecutive ports starting at the oldest, so
  // oldest-row-first is a priority that rotates with oldest_q.
  logic [7:0]  rotated;
  logic [2:0]  first_found;
  logic        any_eligible;

  for (genvar i = 0; i < 8; i++) begin : g_rotate
    assign rotated[i] = eligible[3'(oldest_q + 3'(i))];
  end
  assign any_eligible = |eligible;

  always_comb begin
    first_found = 3'd7;
    for (int i = 6; i >= 0; i--) begin
      if (rotated[i]) begin
        first_found = 3'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid_q <= 1'b0;
      pick_port_q <= 3'd0;
    end else begin
      pick_valid_q <= any_eligible;
      pick_port_q <= oldest_q + first_found;
    end
  end

  // GRANT
  // A new port is granted only when the previous one has given up its turn
  // and the pipeline has taken its last beat, so the chains are empty.
  logic bus_free;
  logic grant_now;
  logic owner_released;

  assign bus_free = !owner_valid_q && tails_q == 3'd0;
  assign grant_now = bus_free && pick_valid_q && running_q && enable;
  assign owner_released = released[owner_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant <= 8'd0;
      owner_valid_q <= 1'b0;
      owner_q <= 3'd0;
      tails_q <= 3'd0;
    end else begin
      grant <= grant_now ? 8'd1 << pick_port_q : 8'd0;
      if (grant_now) begin
        owner_valid_q <= 1'b1;
        owner_q <= pick_port_q;
      end else if (owner_released) begin
        owner_valid_q <= 1'b0;
      end
      // The take of a beat from the nearest station can come one cycle
      // before its pop is seen here, so the count may pass through 7.
      tails_q <= tails_q + 3'(|last_pop) - 3'(last_taken);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        limit[n] <= 9'd0;
      end
    end else begin
      limit <= limit_next;
    end
  end

  // PICTURE BARRIER
  // The configuration loads at start_now and the port counters clear one edge later, at start_taken,
  // when the picture begins to run. The clear then comes from a flop, because it fans out to every
  // counter of the eight ports.
  logic start_now;
  logic done_now;

  assign start_now = !running_q && !start_taken && start_pending && !owner_valid_q && tails_q == 3'd0 && pipe_empty;
  assign done_now = running_q && slot_output_done && slot_output_last_row && slot_output_last_col;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_q <= 1'b0;
      start_taken <= 1'b0;
      picture_done <= 1'b0;
      lag_q <= 2'd1;
      cfg_width_blocks <= 11'd480;
      cfg_height_blocks <= 11'd270;
      cfg_ctu_log2 <= 3'd6;
      cfg_ctu_cols <= 9'd30;
      cfg_ctu_rows <= 9'd17;
      cols_minus1_q <= 9'd29;
      rows_minus1_q <= 9'd16;
    end else begin
      start_taken <= start_now;
      picture_done <= done_now;
      if (start_taken) begin
        running_q <= 1'b1;
      end else if (done_now) begin
        running_q <= 1'b0;
      end
      if (start_now) begin
        lag_q <= pending_lag;
        cfg_width_blocks <= pending_width_blocks;
        cfg_height_blocks <= pending_height_blocks;
        cfg_ctu_log2 <= pending_ctu_log2;
        cfg_ctu_cols <= pending_ctu_cols;
        cfg_ctu_rows <= pending_ctu_rows;
        cols_minus1_q <= pending_ctu_cols - 9'd1;
        rows_minus1_q <= pending_ctu_rows - 9'd1;
      end
    end
  end

  assign busy = running_q;

  // ROW COUNTERS PER PORT
  logic [7:0] row_finished;

  // A slot completes when its last store write is done and its last beat has
  // been accepted on the stream, whichever comes later. Both events come in
  // slot order, so completed is the smaller of the two counts.
  //
  // A port changes rows once every slot of its row has completed and every
  // last beat of the row has been counted, whichever comes later, so that no
  // pulse of the old row lands in the new one.
  for (genvar n = 0; n < 8; n++) begin : g_counters
    logic written_here;
    logic accepted_here;
    logic written_seen;
    logic accepted_seen;
    logic completing;
    logic row_written;
    logic row_accepted;
    logic row_received;

    assign picture_row[n] = {row_group[n], 3'(n)};

    assign written_here = slot_written && slot_written_port == 3'(n);
    assign accepted_here = slot_output_done && slot_output_port == 3'(n);
    assign written_seen = written_here || written[n] != completed[n];
    assign accepted_seen = accepted_here || accepted[n] != completed[n];
    assign completing = written_seen && accepted_seen;
    assign row_written = written_here ? written[n] == cols_minus1_q : written[n] == cfg_ctu_cols;
    assign row_accepted = accepted_here ? accepted[n] == cols_minus1_q : accepted[n] == cfg_ctu_cols;
    assign row_received = last_beat[n] ? received[n] == cols_minus1_q : received[n] == cfg_ctu_cols;
    assign row_finished[n] = row_written && row_accepted && row_received;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        row_group[n] <= 6'd0;
        issued[n] <= 9'd0;
        received[n] <= 9'd0;
        written[n] <= 9'd0;
        accepted[n] <= 9'd0;
        completed[n] <= 9'd0;
        threshold[n] <= 9'd2;
      end else if (start_taken) begin
        row_group[n] <= 6'd0;
        issued[n] <= 9'd0;
        received[n] <= 9'd0;
        written[n] <= 9'd0;
        accepted[n] <= 9'd0;
        completed[n] <= 9'd0;
        threshold[n] <= 9'(lag_q) + 9'd1;
      end else if (row_finished[n]) begin
        row_group[n] <= row_group[n] + 6'd1;
        issued[n] <= 9'd0;
        received[n] <= 9'd0;
        written[n] <= 9'd0;
        accepted[n] <= 9'd0;
        completed[n] <= 9'd0;
        threshold[n] <= 9'(lag_q) + 9'd1;
      end else begin
        if (header_taken[n]) begin
          issued[n] <= issued[n] + 9'd1;
          threshold[n] <= threshold[n] + 9'd1;
        end
        if (last_beat[n]) begin
          received[n] <= received[n] + 9'd1;
        end
        if (written_here) begin
          written[n] <= written[n] + 9'd1;
        end
        if (accepted_here) begin
          accepted[n] <= accepted[n] + 9'd1;
        end
        if (completing) begin
          completed[n] <= completed[n] + 9'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest_q <= 3'd0;
    end else if (start_taken) begin
      oldest_q <= 3'd0;
    end else if (row_finished[oldest_q]) begin
      oldest_q <= oldest_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_error_event <= 1'b0;
    end else begin
      header_error_event <= |header_error;
    end
  end

  // SLOT DESCRIPTOR
  // Loaded on the edge at which the header reaches beat_data, so the
  // descriptor is valid with the header beat and holds until the next one.
  logic [7:0] loading_col;
  logic [7:0] loading_row;

  assign loading_col = loading_position[7:0];
  assign loading_row = loading_position[15:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_row <= 8'd0;
      slot_col <= 8'd0;
      slot_first_col <= 1'b0;
      slot_last_col <= 1'b0;
      slot_first_row <= 1'b0;
      slot_last_row <= 1'b0;
      slot_picture_start <= 1'b0;
    end else if (header_loading) begin
      slot_row <= loading_row;
      slot_col <= loading_col;
      slot_first_col <= loading_col == 8'd0;
      slot_last_col <= 9'(loading_col) == cols_minus1_q;
      slot_first_row <= loading_row == 8'd0;
      slot_last_row <= 9'(loading_row) == rows_minus1_q;
      slot_picture_start <= loading_col == 8'd0 && loading_row == 8'd0;
    end
  end

endmodule
