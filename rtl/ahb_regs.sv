// AHB-Lite register block with the handshakes between hclk and the core domain.
module ahb_regs (
  // HCLK DOMAIN
  input  logic        hclk,
  input  logic        hreset_n,         // synchronized hresetn
  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // CORE DOMAIN
  input  logic        core_clk,
  input  logic        core_pin_reset_n, // synchronized core_rst_n
  input  logic        test_mode,
  output logic        core_reset_n,     // core_rst_n with the soft reset, from a register
  output logic        core_reset_next_n, // core_reset_n of the next cycle
  output logic        enable,
  output logic        start_pending,
  output logic [10:0] pending_width_blocks,
  output logic [10:0] pending_height_blocks,
  output logic [2:0]  pending_ctu_log2,
  output logic [8:0]  pending_ctu_cols,
  output logic [8:0]  pending_ctu_rows,
  output logic [1:0]  pending_lag,
  input  logic        start_taken,
  input  logic        picture_done,
  input  logic        busy,
  input  logic        header_error_event,
  input  logic [15:0] ref_progress [8]
);

  localparam logic [31:0] BLOCK_ID = 32'h494C_4601;

  localparam logic [4:0] WORD_ID         = 5'h00;
  localparam logic [4:0] WORD_CTRL       = 5'h01;
  localparam logic [4:0] WORD_START      = 5'h02;
  localparam logic [4:0] WORD_SOFT_RESET = 5'h03;
  localparam logic [4:0] WORD_PIC_WIDTH  = 5'h04;
  localparam logic [4:0] WORD_PIC_HEIGHT = 5'h05;
  localparam logic [4:0] WORD_CTU_SIZE   = 5'h06;
  localparam logic [4:0] WORD_LAG        = 5'h07;
  localparam logic [4:0] WORD_STATUS     = 5'h08;
  localparam logic [4:0] WORD_INT_STATUS = 5'h09;
  localparam logic [4:0] WORD_INT_ENABLE = 5'h0A;
  localparam logic [4:0] WORD_PIC_COUNT  = 5'h0B;

  localparam int STATUS_WIDTH = 4 + 16 + 8 * 16;
  localparam int START_WIDTH = 13 + 13 + 3 + 2;

  // RESET STATE OF THE OTHER DOMAIN
  // Each side sees the other's reset through one flop there and two here,
  // and clears its half of every handshake while it lasts.
  logic core_alive_q;
  logic core_pin_alive_q;
  logic core_alive_seen;
  logic core_pin_alive_seen;
  logic core_reset_seen;
  logic core_pin_reset_seen;
  logic hclk_alive_seen;
  logic hclk_reset_seen;

  always_ff @(posedge core_clk) begin
    core_alive_q <= core_reset_n;
    core_pin_alive_q <= core_pin_reset_n;
  end

  sync_2ff #(.WIDTH(2)) u_core_alive_sync (
    .clk  (hclk),
    .rst_n(hreset_n),
    .d    ({core_pin_alive_q, core_alive_q}),
    .q    ({core_pin_alive_seen, core_alive_seen})
  );

  sync_2ff u_hclk_alive_sync (
    .clk  (core_clk),
    .rst_n(core_pin_reset_n),
    .d    (hreset_n),
    .q    (hclk_alive_seen)
  );

  assign core_reset_seen = !core_alive_seen;
  assign core_pin_reset_seen = !core_pin_alive_seen;
  assign hclk_reset_seen = !hclk_alive_seen;

  // The core reset does not clear the path of picture_done and header_error
  // to INT_STATUS, so it takes the hclk reset alone, seen on core_clk.
  logic event_reset_n;

  sync_2ff u_event_reset_sync (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (hreset_n),
    .q    (event_reset_n)
  );

  // AHB ADDRESS PHASE
  typedef enum logic [1:0] {
    DATA_OKAY      = 2'd0,
    DATA_WAIT      = 2'd1,
    DATA_ERROR     = 2'd2,
    DATA_ERROR_END = 2'd3
  } phase_t;

  phase_t     phase_q;
  logic       read_q;
  logic       write_q;
  logic [4:0] word_q;

  logic [4:0] word;
  logic       take;
  logic       in_map;
  logic       read_only;
  logic       checked;
  logic       address_error;
  logic       phase_done;

  assign word = haddr[6:2];
  assign take = hsel && htrans[1] && hready;
  assign in_map = (haddr[11:6] == 6'd0 && haddr[5:4] != 2'b11) || haddr[11:5] == 7'b0000010;
  assign read_only = word == WORD_ID || word == WORD_STATUS || word == WORD_PIC_COUNT || word[4];
  assign checked = word[4:2] == 3'b001;
  assign address_error = !in_map || haddr[1:0] != 2'b00 || hsize != 3'b010 || (hwrite && read_only);
  assign phase_done = phase_q == DATA_OKAY || phase_q == DATA_ERROR_END;

  // VALUE CHECK
  // The value of a configuration write is known only in its data phase, so
  // these writes take one wait state and then complete or take ERROR.
  logic [12:0] size_value;
  logic        size_legal;
  logic        value_legal;

  assign size_value = hwdata[12:0];
  assign size_legal = size_value[2:0] == 3'd0 && size_value[12:3] != 10'd0 && (!size_value[12] || size_value[11:3] == 9'd0);

  always_comb begin
    case (word_q)
      WORD_PIC_WIDTH,
      WORD_PIC_HEIGHT: value_legal = size_legal;
      WORD_CTU_SIZE:   value_legal = hwdata[2] && hwdata[1:0] != 2'b11;
      default:         value_legal = hwdata[1:0] != 2'b00;
    endcase
  end

  // AHB DATA PHASE
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      phase_q <= DATA_OKAY;
      read_q <= 1'b0;
      write_q <= 1'b0;
      word_q <= 5'd0;
    end else begin
      case (phase_q)
        DATA_WAIT: begin
          phase_q <= value_legal ? DATA_OKAY : DATA_ERROR;
        end
        DATA_ERROR: begin
          phase_q <= DATA_ERROR_END;
        end
        default: begin
          read_q <= take && !hwrite && !address_error;
          write_q <= take && hwrite && !address_error && !checked;
          word_q <= word;
          if (take && address_error) begin
            phase_q <= DATA_ERROR;
          end else if (take && hwrite && checked) begin
            phase_q <= DATA_WAIT;
          end else begin
            phase_q <= DATA_OKAY;
          end
        end
      endcase
    end
  end

  assign hreadyout = phase_done || !hreset_n;
  assign hresp = (phase_q == DATA_ERROR || phase_q == DATA_ERROR_END) && hreset_n;

  // REGISTERS
  logic        plain_write;
  logic        checked_write;
  logic        enable_q;
  logic        ctrl_written_q;
  logic [12:0] width_q;
  logic [12:0] height_q;
  logic [2:0]  ctu_log2_q;
  logic [1:0]  lag_q;
  logic [2:0]  int_status_q;
  logic [2:0]  int_enable_q;
  logic        armed_q;
  logic        start_sent_q;
  logic        pin_reset_seen_q;
  logic        soft_reset_pending_q;
  logic        soft_reset_waiting_q;
  logic        ctrl_pending_q;
  logic [START_WIDTH-1:0] start_copy_q;
  logic        busy_q;
  logic [15:0] pic_count_q;
  logic [15:0] filtered_q [8];

  logic        start_write;
  logic        soft_reset_write;
  logic [2:0]  clear_mask;
  logic        overrun_event;
  logic        start_ready;
  logic        start_send;
  logic        start_drop;
  logic        soft_reset_ready;
  logic        soft_reset_send;
  logic        pin_reset_start;
  logic        start_hold;
  logic        armed_live;
  logic        start_acknowledged;
  logic        ctrl_ready;
  logic        ctrl_send;
  logic        status_valid;
  logic [STATUS_WIDTH-1:0] status_word;
  logic        started_event;
  logic        done_event;
  logic        header_event;

  assign plain_write = phase_q == DATA_OKAY && write_q;
  assign checked_write = phase_q == DATA_WAIT && value_legal;
  assign start_write = plain_write && word_q == WORD_START && hwdata[0];
  assign soft_reset_write = plain_write && word_q == WORD_SOFT_RESET && hwdata[0];
  assign clear_mask = plain_write && word_q == WORD_INT_STATUS ? hwdata[2:0] : 3'd0;
  assign overrun_event = start_write && armed_live;
  assign started_event = status_valid && status_word[STATUS_WIDTH-2];
  assign done_event = status_valid && status_word[STATUS_WIDTH-3];
  assign header_event = status_valid && status_word[STATUS_WIDTH-4];

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      enable_q <= 1'b0;
      ctrl_written_q <= 1'b0;
      width_q <= 13'h780;
      height_q <= 13'h438;
      ctu_log2_q <= 3'd6;
      lag_q <= 2'd1;
      int_enable_q <= 3'd0;
    end else begin
      if (plain_write && word_q == WORD_CTRL) begin
        enable_q <= hwdata[0];
        ctrl_written_q <= 1'b1;
      end
      if (plain_write && word_q == WORD_INT_ENABLE) begin
        int_enable_q <= hwdata[2:0];
      end
      if (checked_write && word_q == WORD_PIC_WIDTH) begin
        width_q <= hwdata[12:0];
      end
      if (checked_write && word_q == WORD_PIC_HEIGHT) begin
        height_q <= hwdata[12:0];
      end
      if (checked_write && word_q == WORD_CTU_SIZE) begin
        ctu_log2_q <= hwdata[2:0];
      end
      if (checked_write && word_q == WORD_LAG) begin
        lag_q <= hwdata[1:0];
      end
    end
  end

  // A new event wins over a W1C write to the same bit.
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      int_status_q <= 3'd0;
      irq <= 1'b0;
    end else begin
      int_status_q <= (int_status_q & ~clear_mask) | {overrun_event, header_event, done_event};
      irq <= |(int_status_q & int_enable_q);
    end
  end

  // START
  // A core reset drops only the request armed before it: at the SOFT_RESET
  // write, or when the pin reset is first seen here. A START written later
  // stays armed and is sent once the core domain is seen out of reset.
  // Sending also waits from a SOFT_RESET write until its reset is seen, so
  // that a started event of an older request cannot clear a newer one.
  // A SOFT_RESET waits while its handshake is busy or cleared, as it is for
  // two cycles after hresetn, and one written before a pin reset is seen
  // goes with that reset. Scan test takes no soft reset, so none is awaited.
  assign pin_reset_start = core_pin_reset_seen && !pin_reset_seen_q;
  assign soft_reset_send = (soft_reset_write || soft_reset_pending_q) && soft_reset_ready;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      pin_reset_seen_q <= 1'b1;
      soft_reset_pending_q <= 1'b0;
      soft_reset_waiting_q <= 1'b0;
    end else begin
      pin_reset_seen_q <= core_pin_reset_seen;
      if (soft_reset_send || pin_reset_start) begin
        soft_reset_pending_q <= 1'b0;
      end else if (soft_reset_write) begin
        soft_reset_pending_q <= 1'b1;
      end
      if (soft_reset_send && !test_mode) begin
        soft_reset_waiting_q <= 1'b1;
      end else if (core_reset_seen) begin
        soft_reset_waiting_q <= 1'b0;
      end
    end
  end

  assign start_drop = soft_reset_write || pin_reset_start;
  assign start_hold = core_reset_seen || soft_reset_pending_q || soft_reset_waiting_q;
  assign armed_live = armed_q && !start_drop;
  assign start_acknowledged = started_event && start_sent_q;

  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      armed_q <= 1'b0;
    end else if (start_write && !armed_live) begin
      armed_q <= 1'b1;
    end else if (start_drop || start_acknowledged) begin
      armed_q <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hreset_n || start_hold || start_drop || start_acknowledged) begin
      start_sent_q <= 1'b0;
    end else if (start_send) begin
      start_sent_q <= 1'b1;
    end
  end

  always_ff @(posedge hclk) begin
    if (start_write && !armed_live) begin
      start_copy_q <= {width_q, height_q, ctu_log2_q, lag_q};
    end
  end

  assign start_send = armed_live && !start_sent_q && !start_hold && start_ready;

  // CTRL TO THE CORE
  // The core takes the enable from a handshake, so that an hclk reset alone,
  // which carries no word, leaves it as it was. After a core reset the last
  // CTRL value is sent again.
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      ctrl_pending_q <= 1'b0;
    end else if (plain_write && word_q == WORD_CTRL) begin
      ctrl_pending_q <= 1'b1;
    end else if (core_reset_seen && ctrl_written_q) begin
      ctrl_pending_q <= 1'b1;
    end else if (ctrl_send) begin
      ctrl_pending_q <= 1'b0;
    end
  end

  assign ctrl_send = ctrl_pending_q && ctrl_ready;

  // STATUS COPIES
  always_ff @(posedge hclk) begin
    if (!hreset_n || core_reset_seen) begin
      busy_q <= 1'b0;
      pic_count_q <= 16'd0;
      for (int n = 0; n < 8; n++) begin
        filtered_q[n] <= 16'd0;
      end
    end else if (status_valid) begin
      busy_q <= status_word[STATUS_WIDTH-1];
      pic_count_q <= status_word[8*16 +: 16];
      for (int n = 0; n < 8; n++) begin
        filtered_q[n] <= status_word[n*16 +: 16];
      end
    end
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    case (word_q)
      WORD_ID:         read_value = BLOCK_ID;
      WORD_CTRL:       read_value = {31'd0, enable_q};
      WORD_PIC_WIDTH:  read_value = {19'd0, width_q};
      WORD_PIC_HEIGHT: read_value = {19'd0, height_q};
      WORD_CTU_SIZE:   read_value = {29'd0, ctu_log2_q};
      WORD_LAG:        read_value = {30'd0, lag_q};
      WORD_STATUS:     read_value = {30'd0, armed_q, busy_q};
      WORD_INT_STATUS: read_value = {29'd0, int_status_q};
      WORD_INT_ENABLE: read_value = {29'd0, int_enable_q};
      WORD_PIC_COUNT:  read_value = {16'd0, pic_count_q};
      default:         read_value = word_q[4] ? {16'd0, filtered_q[word_q[2:0]]} : 32'd0;
    endcase
  end

  assign hrdata = read_q ? read_value : 32'd0;

  // HANDSHAKES
  logic                   start_arrived;
  logic [START_WIDTH-1:0] start_word;
  logic                   soft_reset_arrived;
  logic                   soft_reset_word;
  logic                   ctrl_arrived;
  logic                   ctrl_word;
  logic                   status_ready;
  logic [STATUS_WIDTH-1:0] status_send_word;

  handshake_cdc #(.WIDTH(START_WIDTH)) u_start_cdc (
    .src_clk       (hclk),
    .src_rst_n     (hreset_n),
    .src_peer_reset(core_reset_seen),
    .src_send      (start_send),
    .src_data      (start_copy_q),
    .src_ready     (start_ready),
    .dst_clk       (core_clk),
    .dst_rst_n     (core_reset_n),
    .dst_peer_reset(hclk_reset_seen),
    .dst_valid     (start_arrived),
    .dst_data      (start_word)
  );

  // The soft reset request is answered on the pin reset alone, because the
  // soft reset it starts must not clear its own handshake.
  handshake_cdc #(.WIDTH(1)) u_soft_reset_cdc (
    .src_clk       (hclk),
    .src_rst_n     (hreset_n),
    .src_peer_reset(core_pin_reset_seen),
    .src_send      (soft_reset_send),
    .src_data      (1'b1),
    .src_ready     (soft_reset_ready),
    .dst_clk       (core_clk),
    .dst_rst_n     (core_pin_reset_n),
    .dst_peer_reset(hclk_reset_seen),
    .dst_valid     (soft_reset_arrived),
    .dst_data      (soft_reset_word)
  );

  handshake_cdc #(.WIDTH(1)) u_ctrl_cdc (
    .src_clk       (hclk),
    .src_rst_n     (hreset_n),
    .src_peer_reset(core_reset_seen),
    .src_send      (ctrl_send),
    .src_data      (enable_q),
    .src_ready     (ctrl_ready),
    .dst_clk       (core_clk),
    .dst_rst_n     (core_reset_n),
    .dst_peer_reset(hclk_reset_seen),
    .dst_valid     (ctrl_arrived),
    .dst_data      (ctrl_word)
  );

  // Snapshots keep running through a core reset, so that an event taken
  // before it still reaches INT_STATUS.
  handshake_cdc #(.WIDTH(STATUS_WIDTH)) u_status_cdc (
    .src_clk       (core_clk),
    .src_rst_n     (event_reset_n),
    .src_peer_reset(1'b0),
    .src_send      (1'b1),
    .src_data      (status_send_word),
    .src_ready     (status_ready),
    .dst_clk       (hclk),
    .dst_rst_n     (hreset_n),
    .dst_peer_reset(1'b0),
    .dst_valid     (status_valid),
    .dst_data      (status_word)
  );

  // CORE RESET
  // The core domain takes its reset from core_reset_q, one edge after the pin
  // reset and the soft reset. The registered ready of the ports and of the
  // stream folds in core_reset_next_n and is therefore low before the first
  // edge at which the domain is in reset.
  logic [4:0] soft_reset_count_q;
  logic       soft_reset_start;
  logic       soft_reset_next;
  logic       core_reset_d;
  logic       core_reset_q;

  assign soft_reset_start = soft_reset_arrived && soft_reset_word;
  assign soft_reset_next = soft_reset_start || soft_reset_count_q > 5'd1;

  always_ff @(posedge core_clk) begin
    if (!core_pin_reset_n) begin
      soft_reset_count_q <= 5'd0;
    end else if (soft_reset_start) begin
      soft_reset_count_q <= 5'd16;
    end else if (soft_reset_count_q != 5'd0) begin
      soft_reset_count_q <= soft_reset_count_q - 5'd1;
    end
  end

  assign core_reset_d = core_pin_reset_n && !soft_reset_next;

  always_ff @(posedge core_clk)
    core_reset_q <= core_reset_d;

  // Scan test takes the pin reset alone, as the synchronizers do.
  assign core_reset_n = test_mode ? core_pin_reset_n : core_reset_q;
  assign core_reset_next_n = test_mode ? core_pin_reset_n : core_reset_d;

  // CORE SIDE OF CTRL AND START
  // After an hclk reset alone CTRL reads 0 again, yet a running picture must
  // go on. The core keeps the enable it had until CTRL is written again.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      enable <= 1'b0;
    end else if (ctrl_arrived) begin
      enable <= ctrl_word;
    end
  end

  logic [12:0] arrived_width;
  logic [12:0] arrived_height;
  logic [2:0]  arrived_log2;
  logic [1:0]  arrived_lag;
  logic [6:0]  arrived_round;

  assign {arrived_width, arrived_height, arrived_log2, arrived_lag} = start_word;
  assign arrived_round = 7'((1 << arrived_log2) - 1);

  always_ff @(posedge core_clk) begin
    if (!core_reset_n || hclk_reset_seen) begin
      start_pending <= 1'b0;
    end else if (start_arrived) begin
      start_pending <= 1'b1;
    end else if (start_taken) begin
      start_pending <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      pending_width_blocks <= 11'd480;
      pending_height_blocks <= 11'd270;
      pending_ctu_log2 <= 3'd6;
      pending_ctu_cols <= 9'd30;
      pending_ctu_rows <= 9'd17;
      pending_lag <= 2'd1;
    end else if (start_arrived) begin
      pending_width_blocks <= arrived_width[12:2];
      pending_height_blocks <= arrived_height[12:2];
      pending_ctu_log2 <= arrived_log2;
      pending_ctu_cols <= 9'((14'(arrived_width) + 14'(arrived_round)) >> arrived_log2);
      pending_ctu_rows <= 9'((14'(arrived_height) + 14'(arrived_round)) >> arrived_log2);
      pending_lag <= arrived_lag;
    end
  end

  // CORE SIDE OF STATUS
  // A snapshot is sent whenever the handshake is free. Events wait in their
  // flags until a snapshot has taken them. While the hclk domain is seen in
  // reset the flags are cleared, so an event of that time is lost and not
  // reported once the reset ends. A core reset clears the started flag with
  // the request it answers, and keeps picture_done and header_error.
  logic        started_flag_q;
  logic        done_flag_q;
  logic        header_flag_q;
  logic [15:0] core_pic_count_q;
  logic [127:0] progress_word;

  for (genvar n = 0; n < 8; n++) begin : g_progress
    assign progress_word[n*16 +: 16] = ref_progress[n];
  end

  assign status_send_word = {busy, started_flag_q, done_flag_q, header_flag_q, core_pic_count_q, progress_word};

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      started_flag_q <= 1'b0;
      core_pic_count_q <= 16'd0;
    end else begin
      started_flag_q <= !hclk_reset_seen && (start_taken || (started_flag_q && !status_ready));
      if (picture_done) begin
        core_pic_count_q <= core_pic_count_q + 16'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!event_reset_n) begin
      done_flag_q <= 1'b0;
      header_flag_q <= 1'b0;
    end else begin
      done_flag_q <= picture_done || (done_flag_q && !status_ready);
      header_flag_q <= header_error_event || (header_flag_q && !status_ready);
    end
  end

endmodule
