// Smoke bench of the control units with a stand-in for the filter pipeline.
`timescale 1ns/1ps
module ctrl_smoke_tb;

  localparam int MAX_BEATS = 24576;
  localparam real CORE_HALF = 0.476;
  localparam real HCLK_HALF = 1.25;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic test_mode = 1'b0;

  always #(CORE_HALF) core_clk = !core_clk;
  always #(HCLK_HALF) hclk = !hclk;

  logic core_pin_reset_n;
  logic core_reset_n;
  logic core_reset_next_n;
  logic hreset_n;

  reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .async_rst_n(core_rst_n),
    .test_mode  (test_mode),
    .rst_n      (core_pin_reset_n)
  );

  reset_sync u_hclk_reset_sync (
    .clk        (hclk),
    .async_rst_n(hresetn),
    .test_mode  (test_mode),
    .rst_n      (hreset_n)
  );

  // CONTROL UNITS
  logic         row_valid [8];
  logic [271:0] row_data [8];
  logic         row_ready [8];

  logic [10:0]  cfg_width_blocks;
  logic [10:0]  cfg_height_blocks;
  logic [2:0]   cfg_ctu_log2;
  logic [8:0]   cfg_ctu_cols;
  logic [8:0]   cfg_ctu_rows;

  logic [7:0]   grant;
  logic [8:0]   limit [8];
  logic [7:0]   port_header_waiting;
  logic [7:0]   port_last_beat;
  logic [7:0]   port_header_error;
  logic [7:0]   port_header_taken;
  logic [7:0]   port_last_pop;
  logic [7:0]   port_released;
  logic [7:0]   header_waiting;
  logic [7:0]   last_beat;
  logic [7:0]   header_error;
  logic [7:0]   header_taken;
  logic [7:0]   last_pop;
  logic [7:0]   released;
  logic         advance;
  logic [7:0]   offer;
  logic [271:0] offer_data [8];
  logic [7:0]   offer_header;
  logic [7:0]   offer_last;

  logic         last_taken;
  logic         header_loading;
  logic [15:0]  loading_position;
  logic         beat_valid;
  logic         beat_ready;
  logic [271:0] beat_data;
  logic         beat_header;
  logic         beat_last;
  logic [2:0]   beat_port;

  logic [7:0]   slot_row;
  logic [7:0]   slot_col;
  logic         slot_first_col;
  logic         slot_last_col;
  logic         slot_first_row;
  logic         slot_last_row;
  logic         slot_picture_start;

  logic         slot_written;
  logic [2:0]   slot_written_port;
  logic         slot_output_done;
  logic [7:0]   slot_output_row;
  logic [7:0]   slot_output_col;
  logic         slot_output_last_col;
  logic         slot_output_last_row;
  logic         pipe_empty;

  logic         enable;
  logic         start_pending;
  logic [10:0]  pending_width_blocks;
  logic [10:0]  pending_height_blocks;
  logic [2:0]   pending_ctu_log2;
  logic [8:0]   pending_ctu_cols;
  logic [8:0]   pending_ctu_rows;
  logic [1:0]   pending_lag;
  logic         start_taken;
  logic         picture_done;
  logic         busy;
  logic         header_error_event;
  logic [15:0]  ref_progress [8];

  logic         hsel = 1'b0;
  logic [11:0]  haddr = '0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = '0;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;

  logic [7:0] port_row [8];
  logic [7:0] port_column [8];
  logic [7:0] port_follow_on;

  for (genvar n = 0; n < 8; n++) begin : g_port
    assign port_row[n] = u_row_port.row_q;
    assign port_column[n] = u_row_port.column_q;
    assign port_follow_on[n] = u_row_port.follow_on;

    row_port #(.PORT(n)) u_row_port (
      .clk              (core_clk),
      .rst_n            (core_reset_n),
      .rst_next_n       (core_reset_next_n),
      .test_mode        (test_mode),
      .row_valid        (row_valid[n]),
      .row_data         (row_data[n]),
      .row_ready        (row_ready[n]),
      .cfg_width_blocks (cfg_width_blocks),
      .cfg_height_blocks(cfg_height_blocks),
      .cfg_ctu_log2     (cfg_ctu_log2),
      .cfg_ctu_cols     (cfg_ctu_cols),
      .cfg_ctu_rows     (cfg_ctu_rows),
      .grant            (grant[n]),
      .limit            (limit[n]),
      .header_waiting   (port_header_waiting[n]),
      .last_beat        (port_last_beat[n]),
      .header_error     (port_header_error[n]),
      .header_taken     (port_header_taken[n]),
      .last_pop         (port_last_pop[n]),
      .released         (port_released[n]),
      .advance          (advance),
      .offer            (offer[n]),
      .offer_data       (offer_data[n]),
      .offer_header     (offer_header[n]),
      .offer_last       (offer_last[n])
    );
  end

  row_collect u_row_collect (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .offer              (offer),
    .offer_data         (offer_data),
    .offer_header       (offer_header),
    .offer_last         (offer_last),
    .advance            (advance),
    .port_header_waiting(port_header_waiting),
    .port_last_beat     (port_last_beat),
    .port_header_error  (port_header_error),
    .port_header_taken  (port_header_taken),
    .port_last_pop      (port_last_pop),
    .port_released      (port_released),
    .header_waiting     (header_waiting),
    .last_beat          (last_beat),
    .header_error       (header_error),
    .header_taken       (header_taken),
    .last_pop           (last_pop),
    .released           (released),
    .last_taken         (last_taken),
    .header_loading     (header_loading),
    .loading_position   (loading_position),
    .beat_valid         (beat_valid),
    .beat_ready         (beat_ready),
    .beat_data          (beat_data),
    .beat_header        (beat_header),
    .beat_last          (beat_last),
    .beat_port          (beat_port)
  );

  scheduler u_scheduler (
    .clk                  (core_clk),
    .rst_n                (core_reset_n),
    .enable               (enable),
    .start_pending        (start_pending),
    .pending_width_blocks (pending_width_blocks),
    .pending_height_blocks(pending_height_blocks),
    .pending_ctu_log2     (pending_ctu_log2),
    .pending_ctu_cols     (pending_ctu_cols),
    .pending_ctu_rows     (pending_ctu_rows),
    .pending_lag          (pending_lag),
    .start_taken          (start_taken),
    .picture_done         (picture_done),
    .busy                 (busy),
    .header_error_event   (header_error_event),
    .cfg_width_blocks     (cfg_width_blocks),
    .cfg_height_blocks    (cfg_height_blocks),
    .cfg_ctu_log2         (cfg_ctu_log2),
    .cfg_ctu_cols         (cfg_ctu_cols),
    .cfg_ctu_rows         (cfg_ctu_rows),
    .header_waiting       (header_waiting),
    .last_beat            (last_beat),
    .header_error         (header_error),
    .header_taken         (header_taken),
    .last_pop             (last_pop),
    .released             (released),
    .grant                (grant),
    .limit                (limit),
    .last_taken           (last_taken),
    .header_loading       (header_loading),
    .loading_position     (loading_position),
    .slot_row             (slot_row),
    .slot_col             (slot_col),
    .slot_first_col       (slot_first_col),
    .slot_last_col        (slot_last_col),
    .slot_first_row       (slot_first_row),
    .slot_last_row        (slot_last_row),
    .slot_picture_start   (slot_picture_start),
    .slot_written         (slot_written),
    .slot_written_port    (slot_written_port),
    .slot_output_done     (slot_output_done),
    .slot_output_port     (slot_output_row[2:0]),
    .slot_output_last_col (slot_output_last_col),
    .slot_output_last_row (slot_output_last_row),
    .pipe_empty           (pipe_empty)
  );

  row_counters u_row_counters (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .picture_start       (start_taken),
    .cfg_ctu_rows        (cfg_ctu_rows),
    .slot_output_done    (slot_output_done),
    .slot_output_row     (slot_output_row),
    .slot_output_col     (slot_output_col),
    .slot_output_last_col(slot_output_last_col),
    .slot_output_last_row(slot_output_last_row),
    .ref_progress        (ref_progress)
  );

  ahb_regs u_ahb_regs (
    .hclk                 (hclk),
    .hreset_n             (hreset_n),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hsize                (hsize),
    .hwdata               (hwdata),
    .hready               (hreadyout),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .irq                  (irq),
    .core_clk             (core_clk),
    .core_pin_reset_n     (core_pin_reset_n),
    .test_mode            (test_mode),
    .core_reset_n         (core_reset_n),
    .core_reset_next_n    (core_reset_next_n),
    .enable               (enable),
    .start_pending        (start_pending),
    .pending_width_blocks (pending_width_blocks),
    .pending_height_blocks(pending_height_blocks),
    .pending_ctu_log2     (pending_ctu_log2),
    .pending_ctu_cols     (pending_ctu_cols),
    .pending_ctu_rows     (pending_ctu_rows),
    .pending_lag          (pending_lag),
    .start_taken          (start_taken),
    .picture_done         (picture_done),
    .busy                 (busy),
    .header_error_event   (header_error_event),
    .ref_progress         (ref_progress)
  );

  // CASE
  string       case_dir;
  int          seed;
  logic [31:0] config_words [16];
  int          width;
  int          height;
  int          ctu_log2;
  int          lag;
  int          pictures;
  int          cols;
  int          rows;
  int          beat_count [8];
  logic [271:0] port_beats [8 * MAX_BEATS];

  // Kind of every beat of the port files, from the picture geometry. The port
  // itself knows a beat's kind only a cycle after the pin takes it.
  bit beat_is_header [8 * MAX_BEATS];
  bit beat_is_last [8 * MAX_BEATS];

  function automatic int window_columns(int column);
    int first;
    int last;
    int per_ctu;
    per_ctu = (1 << ctu_log2) / 4;
    first = column == 0 ? 0 : per_ctu * column - 1;
    last = column == cols - 1 ? width / 4 - 1 : per_ctu * column + per_ctu - 2;
    return last - first + 1;
  endfunction

  function automatic int block_rows(int row);
    int per_ctu;
    int left;
    per_ctu = (1 << ctu_log2) / 4;
    left = height / 4 - per_ctu * row;
    return left < per_ctu ? left : per_ctu;
  endfunction

  function automatic int mark_beats();
    int mismatches;
    mismatches = 0;
    for (int n = 0; n < 8; n++) begin
      int index;
      index = 0;
      for (int p = 0; p < pictures; p++)
        for (int r = n; r < rows; r += 8)
          for (int c = 0; c < cols; c++) begin
            beat_is_header[n * MAX_BEATS + index] = 1'b1;
            index += 1 + window_columns(c) * block_rows(r);
            beat_is_last[n * MAX_BEATS + index - 1] = 1'b1;
          end
      if (index != beat_count[n]) begin
        $error("port %0d file has %0d beats, the geometry gives %0d", n, beat_count[n], index);
        mismatches++;
      end
    end
    return mismatches;
  endfunction

  // ROW CORES
  // Each port replays its file with random gaps, holding valid and data until
  // the beat is taken.
  int sent [8];
  int stall_row = -1;
  int stall_col = -1;
  bit stall_done [8];

  for (genvar n = 0; n < 8; n++) begin : g_core
    int pause;

    initial begin
      row_valid[n] = 1'b0;
      row_data[n] = '0;
      sent[n] = 0;
      pause = 0;
    end

    // Now and then a core holds back its next header for a while, so that
    // younger rows overtake it and the lag rule decides. +stall_row and
    // +stall_col stop one core for long before that transfer.
    always @(posedge core_clk) begin
      if (!core_reset_n) begin
        row_valid[n] <= 1'b0;
        sent[n] = 0;
        pause = 0;
      end else begin
        if (row_valid[n] && row_ready[n]) begin
          bit was_last;
          was_last = beat_is_last[n * MAX_BEATS + sent[n]];
          sent[n]++;
          row_valid[n] <= 1'b0;
          if (was_last && !steady && $urandom_range(0, 9) < 3) pause = $urandom_range(100, 2000);
          if (was_last && !steady && $urandom_range(0, 99) < 3) pause = $urandom_range(5000, 30000);
          if (was_last && stall_row >= 0 && pause == 0) pause = 1;
        end
        if (beat_is_header[n * MAX_BEATS + sent[n]] && !row_valid[n] && !stall_done[n] && int'(port_row[n]) == stall_row && int'(port_column[n]) == stall_col) begin
          pause = 60000;
          stall_done[n] = 1'b1;
        end
        if (pause > 0) begin
          pause--;
        end else if ((!row_valid[n] || row_ready[n]) && sent[n] < beat_count[n] && (steady || $urandom_range(0, 9) < 8)) begin
          row_valid[n] <= 1'b1;
          row_data[n] <= port_beats[n * MAX_BEATS + sent[n]];
        end
      end
    end
  end

  // PIPELINE STAND-IN
  // Takes beats with random stalls and reports each slot written and output
  // some cycles after its last beat, in order.
  typedef struct {
    int  port;
    int  row;
    int  col;
    longint due;
  } slot_t;

  slot_t  write_queue [$];
  slot_t  output_queue [$];
  longint cycle = 0;
  bit     slot_open = 1'b0;
  slot_t  open_slot;
  int     written [256];
  int     slots_out = 0;

  bit steady;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    beat_ready <= steady || $urandom_range(0, 9) < 7;
  end

  always @(posedge core_clk) begin
    slot_written <= 1'b0;
    slot_output_done <= 1'b0;
    if (!core_reset_n) begin
      write_queue.delete();
      output_queue.delete();
      slot_open = 1'b0;
      slots_out = 0;
    end else begin
      if (start_taken) begin
        foreach (written[r]) written[r] = 0;
      end
      if (beat_valid && beat_ready) begin
        if (beat_header) begin
          if (slot_open) $error("header of port %0d inside an open slot", beat_port);
          slot_open = 1'b1;
          open_slot.port = int'(beat_port);
          open_slot.row = int'(beat_data[15:8]);
          open_slot.col = int'(beat_data[7:0]);
          if (slot_row != beat_data[15:8] || slot_col != beat_data[7:0]) $error("slot descriptor does not match the header");
        end else if (!slot_open || int'(beat_port) != open_slot.port) begin
          $error("block beat of port %0d outside its slot", beat_port);
        end
        if (beat_last) begin
          open_slot.due = cycle + $urandom_range(8, 40);
          if (write_queue.size() > 0 && write_queue[$].due >= open_slot.due) open_slot.due = write_queue[$].due + 1;
          write_queue.push_back(open_slot);
          slot_open = 1'b0;
        end
      end
      if (write_queue.size() > 0 && write_queue[0].due <= cycle) begin
        slot_t done_slot;
        done_slot = write_queue.pop_front();
        slot_written <= 1'b1;
        slot_written_port <= 3'(done_slot.port);
        written[done_slot.row]++;
        done_slot.due = cycle + $urandom_range(4, 30);
        if (output_queue.size() > 0 && output_queue[$].due >= done_slot.due) done_slot.due = output_queue[$].due + 1;
        output_queue.push_back(done_slot);
      end
      if (output_queue.size() > 0 && output_queue[0].due <= cycle) begin
        slot_t out_slot;
        out_slot = output_queue.pop_front();
        slot_output_done <= 1'b1;
        slot_output_row <= 8'(out_slot.row);
        slot_output_col <= 8'(out_slot.col);
        slot_output_last_col <= out_slot.col == cols - 1;
        slot_output_last_row <= out_slot.row == rows - 1;
        slots_out++;
      end
    end
  end

  assign pipe_empty = !slot_open && write_queue.size() == 0 && output_queue.size() == 0;

  // CHECKS
  // Lag rule at every grant and every follow-on, one drain at a time at the
  // pins, and the last-beat latency to received[n].
  int  in_transfer [8];
  int  taken [8];
  int  worst_latency = 0;
  int  errors = 0;
  longint last_accept_cycle [8];
  int  waiting_update [8];
  logic [8:0] received_before [8];

  function automatic bit lag_met(int row, int col);
    int need;
    if (row == 0) return 1'b1;
    need = col + lag + 1;
    if (need > cols) need = cols;
    return written[row - 1] >= need;
  endfunction

  always @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int n = 0; n < 8; n++) begin
        in_transfer[n] = 0;
        taken[n] = 0;
        waiting_update[n] = 0;
        if (row_ready[n]) begin
          $error("port %0d ready in reset", n);
          errors++;
        end
      end
    end else begin
      int busy_ports;
      busy_ports = 0;
      for (int n = 0; n < 8; n++) begin
        if (grant[n] && !lag_met(int'(port_row[n]), int'(port_column[n]))) begin
          $error("port %0d granted row %0d column %0d too early", n, port_row[n], port_column[n]);
          errors++;
        end
        if (port_follow_on[n] && !lag_met(int'(port_row[n]), int'(port_column[n]))) begin
          $error("port %0d followed on to row %0d column %0d too early", n, port_row[n], port_column[n]);
          errors++;
        end
        if (in_transfer[n] != 0 && row_ready[n]) busy_ports++;
        if (row_valid[n] && row_ready[n]) begin
          taken[n]++;
          if (beat_is_last[n * MAX_BEATS + taken[n] - 1]) begin
            in_transfer[n] = 0;
            last_accept_cycle[n] = cycle;
            received_before[n] = u_scheduler.received[n];
            waiting_update[n] = 1;
          end else if (beat_is_header[n * MAX_BEATS + taken[n] - 1]) begin
            in_transfer[n] = 1;
          end
        end
        if (waiting_update[n] != 0 && u_scheduler.received[n] != received_before[n]) begin
          int latency;
          latency = int'(cycle - last_accept_cycle[n]) - 1;
          if (latency > worst_latency) worst_latency = latency;
          waiting_update[n] = 0;
        end
      end
      if (busy_ports > 1) begin
        $error("%0d ports in a transfer with ready high", busy_ports);
        errors++;
      end
    end
  end

  // Row counters never claim a CTU whose samples are not all out, counted
  // from each core's count at the picture's start.
  int     accepted [256];
  int     base [8];
  longint claim_check_cycle = -1;

  function automatic bit ctu_out(int row, int col);
    int need;
    need = col + 2 > cols ? cols : col + 2;
    if (accepted[row] < need) return 1'b0;
    if (row == rows - 1) return 1'b1;
    return accepted[row + 1] >= need;
  endfunction

  always @(posedge core_clk) begin
    if (start_taken) begin
      foreach (accepted[r]) accepted[r] = 0;
      for (int n = 0; n < 8; n++) base[n] = int'(ref_progress[n]);
    end
    if (slot_output_done) begin
      accepted[slot_output_row]++;
      claim_check_cycle = cycle + 1;
    end
    if (cycle == claim_check_cycle) begin
      for (int n = 0; n < 8; n++) begin
        int claimed;
        int proven;
        claimed = int'(ref_progress[n]) - base[n];
        proven = 0;
        for (int r = n; r < rows; r += 8) begin
          for (int c = 0; c < cols; c++) begin
            if (proven == (r - n) / 8 * cols + c && ctu_out(r, c)) proven++;
          end
        end
        if (claimed > proven) begin
          $error("ref_progress%0d claims %0d CTUs, only %0d are out", n, claimed, proven);
          errors++;
        end
      end
    end
  end

  // Idle cycles at the pipeline input between the last beat of one transfer
  // and the next header, when the same port follows on and when the port
  // changes.
  longint last_taken_cycle = -1;
  int     last_taken_port;
  int     same_port_gaps = 0;
  int     same_port_count = 0;
  int     change_gaps = 0;
  int     change_count = 0;
  int     worst_change_gap = 0;

  always @(posedge core_clk) begin
    if (core_reset_n && beat_valid && beat_ready) begin
      if (beat_header && last_taken_cycle >= 0) begin
        int gap;
        gap = int'(cycle - last_taken_cycle) - 1;
        if (int'(beat_port) == last_taken_port) begin
          same_port_gaps += gap;
          same_port_count++;
        end else begin
          change_gaps += gap;
          change_count++;
          if (gap > worst_change_gap) worst_change_gap = gap;
        end
      end
      if (beat_last) begin
        last_taken_cycle = cycle;
        last_taken_port = int'(beat_port);
      end
    end
    if (start_taken) last_taken_cycle = -1;
  end

  // AHB
  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error);
    @(negedge hclk);
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'd2;
    while (!hreadyout) @(negedge hclk);
    @(negedge hclk);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = data;
    while (!hreadyout) @(negedge hclk);
    read_data = hrdata;
    error = hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(address, 1'b1, data, unused, error);
    if (error) begin
      $error("write to 0x%03h took ERROR", address);
      errors++;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    ahb_transfer(address, 1'b0, 32'd0, data, error);
    if (error) begin
      $error("read of 0x%03h took ERROR", address);
      errors++;
    end
  endtask

  task automatic ahb_expect_error(input logic [11:0] address, input bit write, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    ahb_transfer(address, write, data, unused, error);
    if (!error) begin
      $error("access to 0x%03h should take ERROR", address);
      errors++;
    end
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] value;
    int expected [8];

    if (!$value$plusargs("case=%s", case_dir)) case_dir = "tests/cases/s64_17rows_lag1";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    steady = $test$plusargs("steady");
    void'($value$plusargs("stall_row=%d", stall_row));
    void'($value$plusargs("stall_col=%d", stall_col));
    void'($urandom(seed));
    $readmemh({case_dir, "/config.hex"}, config_words);
    width = int'(config_words[0]);
    height = int'(config_words[1]);
    ctu_log2 = int'(config_words[2]);
    lag = int'(config_words[3]);
    pictures = int'(config_words[4]);
    cols = (width + (1 << ctu_log2) - 1) >> ctu_log2;
    rows = (height + (1 << ctu_log2) - 1) >> ctu_log2;
    for (int n = 0; n < 8; n++) begin
      beat_count[n] = int'(config_words[5 + n]);
      if (beat_count[n] > 0) $readmemh({case_dir, "/port", $sformatf("%0d", n), ".hex"}, port_beats, n * MAX_BEATS, n * MAX_BEATS + beat_count[n] - 1);
      expected[n] = 0;
    end
    for (int r = 0; r < rows; r++) expected[r % 8] += cols * pictures;
    errors += mark_beats();

    // +bad_header gives the second header of port 0 a wrong ctu_x.
    if ($test$plusargs("bad_header") && cols > 1) begin
      int blocks;
      blocks = ((1 << (ctu_log2 - 2)) - 1) * ((height / 4) < (1 << (ctu_log2 - 2)) ? height / 4 : (1 << (ctu_log2 - 2)));
      port_beats[1 + blocks][0] = !port_beats[1 + blocks][0];
    end

    repeat (20) @(posedge hclk);
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    ahb_read(12'h000, value);
    if (value != 32'h494C_4601) begin
      $error("ID reads 0x%08h", value);
      errors++;
    end
    ahb_expect_error(12'h030, 1'b0, 32'd0);
    ahb_expect_error(12'h060, 1'b0, 32'd0);
    ahb_expect_error(12'h002, 1'b0, 32'd0);
    ahb_expect_error(12'h020, 1'b1, 32'd1);
    ahb_expect_error(12'h010, 1'b1, 32'd12);
    ahb_expect_error(12'h018, 1'b1, 32'd7);
    ahb_expect_error(12'h01C, 1'b1, 32'd0);

    ahb_write(12'h010, 32'(width));
    ahb_write(12'h014, 32'(height));
    ahb_write(12'h018, 32'(ctu_log2));
    ahb_write(12'h01C, 32'(lag));
    ahb_write(12'h028, 32'h7);
    ahb_write(12'h004, 32'h1);

    // A soft reset or a core reset in the middle of the first picture, which
    // is then sent again from its first transfer.
    if ($test$plusargs("soft_reset") || $test$plusargs("core_reset")) begin
      ahb_write(12'h008, 32'h1);
      repeat (2000) @(posedge hclk);
      if ($test$plusargs("soft_reset")) begin
        ahb_write(12'h00C, 32'h1);
      end else begin
        core_rst_n = 1'b0;
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      wait (!core_reset_n);
      wait (core_reset_n);
      repeat (8) @(posedge hclk);
      ahb_read(12'h020, value);
      if (value[1:0] != 2'b00) begin
        $error("STATUS reads 0x%0h after the soft reset", value);
        errors++;
      end
      ahb_read(12'h044, value);
      if (value != 32'd0) begin
        $error("FILTERED1 reads %0d after the soft reset", value);
        errors++;
      end
      ahb_read(12'h010, value);
      if (value != 32'(width)) begin
        $error("PIC_WIDTH lost in the soft reset");
        errors++;
      end
    end

    for (int p = 0; p < pictures; p++) begin
      do ahb_read(12'h020, value); while (value[1]);
      ahb_write(12'h008, 32'h1);

      // An hclk reset alone while the first picture runs. The picture goes
      // on, and the registers are set up again for the pictures after it.
      if (p == 0 && $test$plusargs("hclk_reset")) begin
        repeat (500) @(posedge hclk);
        hresetn = 1'b0;
        repeat (8) @(posedge hclk);
        hresetn = 1'b1;
        repeat (12) @(posedge hclk);
        ahb_read(12'h020, value);
        if (value[1:0] != 2'b01) begin
          $error("STATUS reads 0x%0h after the hclk reset", value);
          errors++;
        end
        ahb_read(12'h010, value);
        if (value != 32'h780) begin
          $error("PIC_WIDTH reads 0x%0h after the hclk reset", value);
          errors++;
        end
        ahb_write(12'h010, 32'(width));
        ahb_write(12'h014, 32'(height));
        ahb_write(12'h018, 32'(ctu_log2));
        ahb_write(12'h01C, 32'(lag));
        ahb_write(12'h028, 32'h7);
        if ($test$plusargs("enable_again")) ahb_write(12'h004, 32'h1);
      end
    end
    do ahb_read(12'h020, value); while (value[1]);
    do ahb_read(12'h02C, value); while (value[15:0] != 16'(pictures));

    for (int n = 0; n < 8; n++) begin
      if (int'(ref_progress[n]) != expected[n]) begin
        $error("ref_progress%0d is %0d, expected %0d", n, ref_progress[n], expected[n]);
        errors++;
      end
      ahb_read(12'h040 + 12'(4 * n), value);
      if (value[15:0] != ref_progress[n]) begin
        $error("FILTERED%0d reads %0d, ref_progress%0d is %0d", n, value, n, ref_progress[n]);
        errors++;
      end
    end
    ahb_read(12'h024, value);
    if (value[2:0] != ($test$plusargs("bad_header") ? 3'b011 : 3'b001)) begin
      $error("INT_STATUS reads 0x%0h", value);
      errors++;
    end
    ahb_write(12'h024, 32'h7);
    ahb_read(12'h024, value);
    if (value != 32'd0) begin
      $error("INT_STATUS reads 0x%0h after W1C", value);
      errors++;
    end
    ahb_read(12'h008, value);
    if (value != 32'd0) begin
      $error("START reads 0x%0h", value);
      errors++;
    end

    // Two START writes in a row: the second finds the first still armed.
    ahb_write(12'h008, 32'h1);
    ahb_write(12'h008, 32'h1);
    ahb_read(12'h024, value);
    if (value[2] != 1'b1) begin
      $error("no start_overrun after two START writes");
      errors++;
    end
    repeat (4) @(posedge hclk);
    if (!irq) begin
      $error("irq low with start_overrun enabled");
      errors++;
    end

    if (slots_out != cols * rows * pictures) begin
      $error("%0d slots out, expected %0d", slots_out, cols * rows * pictures);
      errors++;
    end
    $display("follow-on: %0d idle cycles over %0d transfers; port change: %0d over %0d, at most %0d", same_port_gaps, same_port_count, change_gaps, change_count, worst_change_gap);
    $display("FIGURE last_beat_latency %0d", worst_latency);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #4ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
