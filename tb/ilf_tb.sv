// Self-checking top-level testbench of the in-loop filter.
`timescale 1ns/1ps
module ilf_tb;
  import ilf_tb_pkg::*;

  if (LANES != 16 && LANES != 8 && LANES != 4) begin : g_lanes
    $fatal(1, "ILF_LANES = %0d, the bench takes 4, 8 or 16", LANES);
  end

  // CLOCKS AND RESETS
  realtime core_period = 0.952;
  realtime hclk_period = 2.5;
  realtime hclk_phase = 0.0;
  logic    core_clk = 1'b0;
  logic    hclk = 1'b0;
  logic    core_rst_n = 1'b0;
  logic    hresetn = 1'b0;

  // ROW PORTS
  logic [7:0]   row_valid;
  logic [271:0] row_data [PORTS];
  logic [7:0]   row_ready;

  // OUTPUT STREAM AND ROW COUNTERS
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic [23:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready;
  logic [15:0]  ref_progress [PORTS];

  // AHB-LITE
  logic        hsel = 1'b0;
  logic [11:0] haddr = 12'd0;
  logic [1:0]  htrans = HTRANS_IDLE;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = 32'd0;
  logic        hready;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [15:0] scan_out;

  ilf dut (
    .core_clk(core_clk),
    .hclk(hclk),
    .core_rst_n(core_rst_n),
    .hresetn(hresetn),
    .row0_valid(row_valid[0]),
    .row0_data(row_data[0]),
    .row0_ready(row_ready[0]),
    .row1_valid(row_valid[1]),
    .row1_data(row_data[1]),
    .row1_ready(row_ready[1]),
    .row2_valid(row_valid[2]),
    .row2_data(row_data[2]),
    .row2_ready(row_ready[2]),
    .row3_valid(row_valid[3]),
    .row3_data(row_data[3]),
    .row3_ready(row_ready[3]),
    .row4_valid(row_valid[4]),
    .row4_data(row_data[4]),
    .row4_ready(row_ready[4]),
    .row5_valid(row_valid[5]),
    .row5_data(row_data[5]),
    .row5_ready(row_ready[5]),
    .row6_valid(row_valid[6]),
    .row6_data(row_data[6]),
    .row6_ready(row_ready[6]),
    .row7_valid(row_valid[7]),
    .row7_data(row_data[7]),
    .row7_ready(row_ready[7]),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .ref_progress0(ref_progress[0]),
    .ref_progress1(ref_progress[1]),
    .ref_progress2(ref_progress[2]),
    .ref_progress3(ref_progress[3]),
    .ref_progress4(ref_progress[4]),
    .ref_progress5(ref_progress[5]),
    .ref_progress6(ref_progress[6]),
    .ref_progress7(ref_progress[7]),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .scan_in(16'd0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_out(scan_out)
  );

  // SETTINGS
  string       test_name = "stream";
  string       folder = "";
  int          seed = 1;
  int          repeat_count = 1;
  int          gap_percent = 0;
  int          gap_max = 4;
  int          last_gap_percent = 0;
  int          stall_percent = 0;
  int          stall_max = 8;
  int          last_stall_percent = 0;
  int          last_stall_max = 30;
  int          slow_mask = 0;
  int          slow_max = 0;
  int          delay_max = 0;
  int          bad_header = -1;
  int          config_noise = 0;
  int          enable_toggle = 0;
  logic        keep_on_pin_reset = 1'b0;    // row cores go on with their open transfer after the reset
  logic        keep_on_soft_reset = 1'b0;
  logic [63:0] host_random = 64'd1;

  function automatic int host_draw(int limit);
    host_random = random_step(host_random);
    return random_pick(host_random, limit);
  endfunction

  function automatic int host_range(int low, int high);
    return low + host_draw(high - low + 1);
  endfunction

  // CASE
  logic [31:0] case_config [16];
  geometry_t   geometry;
  int          pictures = 1;
  int          total = 1;
  int          picture_blocks = 0;
  logic        load = 1'b0;

  // BENCH STATE SHARED WITH THE CHECKERS
  logic        core_hold = 1'b1;
  logic        core_flush = 1'b0;
  logic        keep_transfer = 1'b0;
  logic        soft_window = 1'b0;
  logic        window_traffic = 1'b0;      // beats go on moving until the soft reset lands
  int          starts = 0;
  logic        enable_written = 1'b0;
  realtime     enable_time = 0.0;
  realtime     last_start_time = 0.0;
  realtime     core_reset_time = 0.0;
  realtime     hclk_release_time = 0.0;
  int          pic_count_base = 0;          // pictures done before the last core reset
  logic        header_error_allowed = 1'b0;
  logic        overrun_allowed = 1'b0;

  // ROW CORES
  int     restart;
  int     pictures_done;
  logic   park = 1'b0;
  longint park_cycle = 0;

  for (genvar n = 0; n < PORTS; n++) begin : g_core
    ilf_tb_row_core u_core (
      .clk(core_clk),
      .rst_n(core_rst_n),
      .flush(core_flush),
      .keep_transfer(keep_transfer),
      .port(n),
      .load(load),
      .geometry(geometry),
      .pictures(pictures),
      .total(total),
      .restart(restart),
      .hold(core_hold),
      .park(park),
      .park_row(geometry.ctu_rows - PORTS),
      .gap_percent(gap_percent),
      .gap_max(gap_max),
      .last_gap_percent(last_gap_percent),
      .delay_max(slow_mask[n] ? slow_max : delay_max),
      .bad_header(n == 0 ? bad_header : -1),
      .seed(seed),
      .valid(row_valid[n]),
      .data(row_data[n]),
      .ready(row_ready[n])
    );
  end

  // CHECKERS
  int      done_since_reset;
  int      started;
  logic    active;
  realtime active_time;
  realtime done_time;
  int      granted;
  int      beats_out;
  logic    slot_ending;
  int      held_events;
  longint  cycle;

  assign restart = pictures_done;

  ilf_tb_stream_check u_check (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .load(load),
    .geometry(geometry),
    .pictures(pictures),
    .restart(restart),
    .window(soft_window),
    .window_traffic(window_traffic),
    .starts(starts),
    .enable(enable_written),
    .enable_time(enable_time),
    .row_valid(row_valid),
    .row_ready(row_ready),
    .tdata(m_axis_tdata),
    .tkeep(m_axis_tkeep),
    .tuser(m_axis_tuser),
    .tlast(m_axis_tlast),
    .tvalid(m_axis_tvalid),
    .tready(m_axis_tready),
    .progress(ref_progress),
    .pictures_done(pictures_done),
    .done_since_reset(done_since_reset),
    .started(started),
    .active(active),
    .active_time(active_time),
    .done_time(done_time),
    .granted(granted),
    .beats_out(beats_out),
    .slot_ending(slot_ending),
    .held_events(held_events),
    .cycle(cycle)
  );

  // OPEN TRANSFERS
  // Beats each port has accepted of its open transfer, header included, seen from valid and ready alone
  int open_beats [PORTS];
  int open_row [PORTS];
  int open_column [PORTS];

  function automatic void rewind_open_transfers();
    for (int n = 0; n < PORTS; n++) begin
      open_beats[n] = 0;
      open_row[n] = n;
      open_column[n] = 0;
    end
  endfunction

  initial rewind_open_transfers();

  always @(posedge core_clk)
    if (load)
      for (int n = 0; n < PORTS; n++)
        if (row_valid[n] && row_ready[n]) begin
          open_beats[n]++;
          if (open_beats[n] == transfer_beats(geometry, open_row[n], open_column[n])) begin
            open_beats[n] = 0;
            open_column[n]++;
            if (open_column[n] == geometry.ctu_cols) begin
              open_column[n] = 0;
              open_row[n] = open_row[n] + PORTS < geometry.ctu_rows ? open_row[n] + PORTS : n;
            end
          end
        end

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    int phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    void'($value$plusargs("hclk_ns=%f", hclk_period));
    hclk_phase = 0.05 * real'(random_pick(random_step(random_seed(phase_seed, 1)), 40) + 1);
    #(hclk_phase);
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  function automatic realtime edge_distance(realtime when, realtime first_edge, realtime period);
    realtime phase;
    phase = when - first_edge;
    phase = phase - period * $floor(phase / period);
    return phase < period - phase ? phase : period - phase;
  endfunction

  function automatic bit clear_of_edges(realtime when, bit core, bit host);
    if (core && edge_distance(when, core_period / 2.0, core_period) < 0.12)
      return 1'b0;
    if (host && edge_distance(when, hclk_phase + hclk_period / 2.0, hclk_period) < 0.2)
      return 1'b0;
    return 1'b1;
  endfunction

  // Reset pins move away from the edges of the clocks they belong to, so every simulator orders them alike.
  task automatic settle(bit core, bit host);
    while (!clear_of_edges($realtime, core, host))
      #0.05;
  endtask

  // OUTPUT READY
  logic        tready_low = 1'b0;
  logic        tready_high = 1'b0;           // forced ready, for the first cycle after a reset
  logic        tready_random = 1'b0;
  int          stall_left = 0;
  logic [63:0] stall_random = 64'd1;
  logic        stall_seeded = 1'b0;

  always @(posedge core_clk) begin
    int draw_last;
    int draw_any;
    int length;
    if (!stall_seeded) begin
      stall_random = random_seed(seed, 3);
      stall_seeded = load;
    end
    stall_random = random_step(stall_random);
    draw_last = random_pick(stall_random, 100);
    stall_random = random_step(stall_random);
    draw_any = random_pick(stall_random, 100);
    stall_random = random_step(stall_random);
    length = random_pick(stall_random, 1000);
    if (tready_low)
      tready_random <= 1'b0;
    else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      tready_random <= 1'b0;
    end else if (slot_ending && draw_last < last_stall_percent) begin
      stall_left = length % (last_stall_max + 1);
      tready_random <= 1'b0;
    end else if (draw_any < stall_percent) begin
      stall_left = length % (stall_max + 1);
      tready_random <= 1'b0;
    end else
      tready_random <= 1'b1;
  end

  assign m_axis_tready = tready_high || tready_random;

  // AHB BUS
  // A second subordinate on the bus adds wait states, so the block sees hready low with its select high.
  logic        other_select = 1'b0;
  logic        other_phase = 1'b0;
  int          other_wait = 0;
  logic        block_phase = 1'b0;
  logic [63:0] bus_random = 64'd1;
  logic        bus_seeded = 1'b0;

  always @(posedge hclk) begin
    if (!bus_seeded) begin
      bus_random = random_seed(seed, 4);
      bus_seeded = load;
    end
    bus_random = random_step(bus_random);
    if (!hresetn) begin
      other_phase <= 1'b0;
      other_wait <= 0;
      block_phase <= 1'b0;
    end else if (hready) begin
      other_phase <= other_select && htrans[1];
      other_wait <= other_select && htrans[1] ? random_pick(bus_random, 4) : 0;
      block_phase <= hsel && htrans[1];
    end else if (other_wait > 0)
      other_wait <= other_wait - 1;
  end

  assign hready = other_phase ? other_wait == 0 : hreadyout;

  // AHB RESPONSE RULES
  logic    hclk_checks = 1'b0;
  int      hreset_edges = 0;
  logic    irq_before = 1'b0;
  realtime irq_rise_time = -1.0;

  always @(posedge hclk) begin
    if (hclk_checks) begin
      if (!hresetn) begin
        hreset_edges <= hreset_edges + 1;
        if (!hreadyout || hresp)
          fail($sformatf("hreadyout %b hresp %b while hresetn is low", hreadyout, hresp));
        if (hreset_edges >= 1 && irq)
          fail("irq high while hresetn is low");
      end else begin
        hreset_edges <= 0;
        if (!block_phase && (!hreadyout || hresp))
          fail($sformatf("hreadyout %b hresp %b with no data phase of the block", hreadyout, hresp));
      end
    end
    if (irq && !irq_before)
      irq_rise_time = $realtime;
    irq_before <= irq;
  end

  always @(negedge hresetn)
    if (hclk_checks) begin
      #0.05;
      if (!hreadyout || hresp)
        fail($sformatf("hreadyout %b hresp %b just after hresetn fell", hreadyout, hresp));
    end

  // AHB MASTER
  localparam int MAX_OPS = 64;

  logic        op_select [MAX_OPS];              // 1 the block, 0 the other subordinate
  logic [1:0]  op_trans [MAX_OPS];
  logic        op_write [MAX_OPS];
  logic [11:0] op_address [MAX_OPS];
  logic [2:0]  op_size [MAX_OPS];
  logic [31:0] op_wdata [MAX_OPS];
  logic [31:0] op_rdata [MAX_OPS];
  logic        op_error [MAX_OPS];
  logic [15:0] op_wait_resp [MAX_OPS];          // hresp in each wait state, first in bit 0
  int          op_waits [MAX_OPS];
  realtime     op_time [MAX_OPS];
  logic        op_apply [MAX_OPS];               // a write that the block takes updates the model
  logic        op_check [MAX_OPS];               // a read is checked against the bench's view
  logic        op_taken [MAX_OPS];               // 0 while the block's bus logic is held in reset
  int          op_count = 0;

  task automatic op_add(logic select, logic [1:0] trans, logic write, logic [11:0] address, logic [2:0] size,
                        logic [31:0] wdata);
    op_select[op_count] = select;
    op_trans[op_count] = trans;
    op_write[op_count] = write;
    op_address[op_count] = address;
    op_size[op_count] = size;
    op_wdata[op_count] = wdata;
    op_apply[op_count] = 1'b1;
    op_check[op_count] = 1'b1;
    op_taken[op_count] = 1'b1;
    op_count++;
  endtask

  // One process drives the bus and runs the queued transfers back to back, the first address phase at once.
  // Its request counters only grow, so a request made in the step where the last one ended is not missed.
  int ahb_requests = 0;
  int ahb_completed = 0;

  always begin
    int address_op;
    int data_op;
    int waits;
    wait (ahb_requests != ahb_completed);
    address_op = op_count > 0 ? 0 : -1;
    data_op = -1;
    waits = 0;
    forever begin
      // Each bus signal has this one assignment, so its order within a time step stays plain.
      hsel <= address_op >= 0 && op_select[address_op];
      other_select <= address_op >= 0 && !op_select[address_op];
      htrans <= address_op >= 0 ? op_trans[address_op] : HTRANS_IDLE;
      hwrite <= address_op >= 0 && op_write[address_op];
      haddr <= address_op >= 0 ? op_address[address_op] : haddr;
      hsize <= address_op >= 0 ? op_size[address_op] : hsize;
      hwdata <= data_op >= 0 ? op_wdata[data_op] : hwdata;
      if (address_op < 0 && data_op < 0)
        break;
      @(posedge hclk);
      if (!hready) begin
        if (data_op >= 0) begin
          if (waits < 16)
            op_wait_resp[data_op][waits] = hresp;
          waits++;
        end
        if (waits > 16) begin
          fail($sformatf("AHB transfer at %h waits for more than 16 cycles", op_address[data_op]));
          data_op = -1;
          address_op = -1;
        end
        continue;
      end
      if (data_op >= 0) begin
        op_rdata[data_op] = hrdata;
        op_error[data_op] = hresp;
        op_waits[data_op] = waits;
        op_time[data_op] = $realtime;
        finish_op(data_op);
      end
      data_op = address_op;
      waits = 0;
      if (data_op >= 0)
        op_wait_resp[data_op] = 16'd0;
      address_op = address_op >= 0 && address_op + 1 < op_count ? address_op + 1 : -1;
    end
    ahb_completed++;
  end

  task automatic ahb_run();
    ahb_requests++;
    wait (ahb_completed == ahb_requests);
  endtask

  function automatic string op_text(int index);
    return $sformatf("%s of %h size %0d", op_write[index] ? "write" : "read", op_address[index], op_size[index]);
  endfunction

  function automatic bit is_config(logic [11:0] address);
    return address[11:2] >= ADDR_PIC_WIDTH[11:2] && address[11:2] <= ADDR_LAG[11:2];
  endfunction

  // Responses: OKAY with no wait state, or the two-cycle ERROR. A word write of a configuration register first
  // waits one cycle with hresp low while its value is checked.
  function automatic void check_response(int index, bit error_expected);
    bit checked;
    bit plain;
    checked = op_write[index] && is_config(op_address[index]) && op_size[index] == 3'd2 && op_address[index][1:0] == 2'b00;
    plain = !op_error[index] && op_waits[index] == 0;
    if (!op_select[index] || !op_trans[index][1]) begin
      if (op_select[index] && !plain)
        fail($sformatf("IDLE or BUSY %s got hresp %b after %0d wait states", op_text(index), op_error[index],
                       op_waits[index]));
    end else if (checked) begin
      if (error_expected ? !(op_error[index] && op_waits[index] == 2 && op_wait_resp[index][1:0] == 2'b10) :
                           !(!op_error[index] && op_waits[index] == 1 && op_wait_resp[index][0] == 1'b0))
        fail($sformatf("%s expected one wait state and %s, got hresp %b after %0d wait states (%b)", op_text(index),
                       error_expected ? "the two-cycle ERROR" : "OKAY", op_error[index], op_waits[index],
                       op_wait_resp[index][1:0]));
    end else if (error_expected) begin
      if (!(op_error[index] && op_waits[index] == 1 && op_wait_resp[index][0]))
        fail($sformatf("%s expected the two-cycle ERROR with no check cycle, got hresp %b after %0d wait states (%b)",
                       op_text(index), op_error[index], op_waits[index], op_wait_resp[index][1:0]));
    end else if (!plain)
      fail($sformatf("%s expected OKAY with no wait state, got hresp %b after %0d wait states", op_text(index),
                     op_error[index], op_waits[index]));
  endfunction

  // REGISTER MODEL
  logic [31:0] model_ctrl = 32'd0;
  logic [31:0] model_width = PIC_WIDTH_RESET;
  logic [31:0] model_height = PIC_HEIGHT_RESET;
  logic [31:0] model_ctu = CTU_SIZE_RESET;
  logic [31:0] model_lag = LAG_RESET;
  logic [31:0] model_int_enable = 32'd0;

  task automatic model_reset();
    model_ctrl = 32'd0;
    model_width = PIC_WIDTH_RESET;
    model_height = PIC_HEIGHT_RESET;
    model_ctu = CTU_SIZE_RESET;
    model_lag = LAG_RESET;
    model_int_enable = 32'd0;
  endtask

  function automatic bit is_register(logic [11:0] address);
    return address[1:0] == 2'b00 && (address <= ADDR_PIC_COUNT || (address >= ADDR_FILTERED && address <= 12'h05C));
  endfunction

  function automatic bit read_is_error(logic [11:0] address, logic [2:0] size);
    return size != 3'd2 || !is_register(address);
  endfunction

  function automatic bit write_is_error(logic [11:0] address, logic [2:0] size, logic [31:0] data);
    if (read_is_error(address, size))
      return 1'b1;
    case (address)
      ADDR_ID, ADDR_STATUS, ADDR_PIC_COUNT: return 1'b1;
      ADDR_PIC_WIDTH, ADDR_PIC_HEIGHT: return !legal_size(int'(data[12:0]));
      ADDR_CTU_SIZE: return data[2:0] < 3'd4 || data[2:0] > 3'd6;
      ADDR_LAG: return data[1:0] == 2'd0;
      default: return address >= ADDR_FILTERED;
    endcase
  endfunction

  function automatic void model_write(logic [11:0] address, logic [31:0] data);
    case (address)
      ADDR_CTRL: begin
        model_ctrl = data & 32'h1;
        enable_written = data[0];
        enable_time = $realtime;
      end
      ADDR_PIC_WIDTH: model_width = data & 32'h1FFF;
      ADDR_PIC_HEIGHT: model_height = data & 32'h1FFF;
      ADDR_CTU_SIZE: model_ctu = data & 32'h7;
      ADDR_LAG: model_lag = data & 32'h3;
      ADDR_INT_ENABLE: model_int_enable = data & 32'h7;
      default: ;
    endcase
  endfunction

  // READ CHECKS
  // Synchronized copies may lag by eight hclk cycles, plus the read itself.
  function automatic realtime sync_window();
    return 11.0 * hclk_period;
  endfunction

  localparam int HISTORY = 64;

  logic [15:0] history_value [PORTS][HISTORY];
  realtime     history_time [PORTS][HISTORY];
  int          history_count [PORTS];
  logic        history_on = 1'b0;

  initial
    for (int n = 0; n < PORTS; n++)
      history_count[n] = 0;

  always @(posedge core_clk)
    if (history_on)
      for (int n = 0; n < PORTS; n++)
        if (history_count[n] == 0 || history_value[n][(history_count[n] - 1) % HISTORY] !== ref_progress[n]) begin
          history_value[n][history_count[n] % HISTORY] = ref_progress[n];
          history_time[n][history_count[n] % HISTORY] = $realtime - core_period;
          history_count[n]++;
        end

  function automatic bit progress_seen(int port, logic [15:0] value, realtime when);
    realtime held_until;
    held_until = $realtime;
    for (int index = history_count[port] - 1; index >= 0 && index >= history_count[port] - HISTORY; index--) begin
      if (history_value[port][index % HISTORY] == value && held_until >= when - sync_window())
        return 1'b1;
      held_until = history_time[port][index % HISTORY];
      if (held_until < when - sync_window())
        break;
    end
    return 1'b0;
  endfunction

  function automatic void check_status(logic [31:0] value, realtime when);
    realtime quiet_since;
    logic    busy;
    logic    armed;
    busy = value[0];
    armed = value[1];
    if (value[31:2] != 30'd0)
      fail($sformatf("STATUS reads %h, unused bits set", value));
    if (when - hclk_release_time < sync_window() + 4.0 * hclk_period)
      return;
    quiet_since = last_start_time > done_time ? last_start_time : done_time;
    if (core_reset_time > quiet_since)
      quiet_since = core_reset_time;
    if (active && when - active_time >= sync_window() && !busy)
      fail($sformatf("STATUS.busy is 0 while a picture runs since %0.1f ns", active_time));
    if (starts == done_since_reset && when - quiet_since >= sync_window() && busy)
      fail("STATUS.busy is 1 with no picture started or armed");
    if (starts - done_since_reset >= 2 && when - last_start_time >= 2.0 * hclk_period && !armed)
      fail("STATUS.armed is 0 while a START waits behind a running picture");
    if (((starts == done_since_reset && when - quiet_since >= sync_window()) ||
         (starts - done_since_reset == 1 && active && when - active_time >= sync_window())) && armed)
      fail("STATUS.armed is 1 with no START waiting");
  endfunction

  function automatic void check_pic_count(logic [31:0] value, realtime when);
    logic [15:0] expected;
    if (value[31:16] != 16'd0)
      fail($sformatf("PIC_COUNT reads %h, unused bits set", value));
    expected = 16'(pictures_done - pic_count_base);
    if (value[15:0] != expected && !(value[15:0] == expected - 16'd1 && when - done_time < sync_window()) &&
        !(value == 32'd0 && when - hclk_release_time < sync_window() + 4.0 * hclk_period))
      fail($sformatf("PIC_COUNT reads %0d after %0d pictures", value[15:0], expected));
  endfunction

  function automatic void check_filtered(int port, logic [31:0] value, realtime when);
    if (value[31:16] != 16'd0)
      fail($sformatf("FILTERED%0d reads %h, unused bits set", port, value));
    else if (!(value == 32'd0 && when - hclk_release_time < sync_window() + 4.0 * hclk_period) &&
             !progress_seen(port, value[15:0], when))
      fail($sformatf("FILTERED%0d reads %0d, which ref_progress%0d did not hold in the last %0.1f ns", port, value,
                     port, sync_window()));
  endfunction

  function automatic void check_int_status(logic [31:0] value);
    if (value[31:3] != 29'd0)
      fail($sformatf("INT_STATUS reads %h, unused bits set", value));
    if (value[1] && !header_error_allowed)
      fail("INT_STATUS.header_error is set, but every header was right");
    if (value[2] && !overrun_allowed)
      fail("INT_STATUS.start_overrun is set, but no START was written while one was armed");
  endfunction

  // Checks a read of the block against the model and the observed core state.
  function automatic void check_read(logic [11:0] address, logic [31:0] value, realtime when);
    case (address)
      ADDR_ID:         if (value != ID_VALUE) fail($sformatf("ID reads %h", value));
      ADDR_CTRL:       if (value != model_ctrl) fail($sformatf("CTRL reads %h, expected %h", value, model_ctrl));
      ADDR_START:      if (value != 32'd0) fail($sformatf("START reads %h", value));
      ADDR_SOFT_RESET: if (value != 32'd0) fail($sformatf("SOFT_RESET reads %h", value));
      ADDR_PIC_WIDTH:  if (value != model_width) fail($sformatf("PIC_WIDTH reads %h, expected %h", value, model_width));
      ADDR_PIC_HEIGHT: if (value != model_height) fail($sformatf("PIC_HEIGHT reads %h, expected %h", value, model_height));
      ADDR_CTU_SIZE:   if (value != model_ctu) fail($sformatf("CTU_SIZE reads %h, expected %h", value, model_ctu));
      ADDR_LAG:        if (value != model_lag) fail($sformatf("LAG reads %h, expected %h", value, model_lag));
      ADDR_STATUS:     check_status(value, when);
      ADDR_INT_STATUS: check_int_status(value);
      ADDR_INT_ENABLE: if (value != model_int_enable) fail($sformatf("INT_ENABLE reads %h, expected %h", value,
                                                                     model_int_enable));
      ADDR_PIC_COUNT:  check_pic_count(value, when);
      default:         check_filtered((address - ADDR_FILTERED) / 4, value, when);
    endcase
  endfunction

  // Every transfer is judged where it completes: the response, the model and the value read.
  function automatic void finish_op(int index);
    logic error_expected;
    if (op_select[index] && !op_taken[index]) begin
      if (op_error[index] || op_waits[index] != 0)
        fail($sformatf("%s while the bus logic is in reset got hresp %b after %0d wait states, expected OKAY at once",
                       op_text(index), op_error[index], op_waits[index]));
      return;
    end
    error_expected = op_select[index] && op_trans[index][1] &&
                     (op_write[index] ? write_is_error(op_address[index], op_size[index], op_wdata[index]) :
                                        read_is_error(op_address[index], op_size[index]));
    check_response(index, error_expected);
    if (op_select[index] && op_trans[index][1] && !error_expected) begin
      if (op_write[index] && op_apply[index])
        model_write(op_address[index], op_wdata[index]);
      else if (!op_write[index] && op_check[index])
        check_read(op_address[index], op_rdata[index], op_time[index]);
    end
  endfunction

  // REGISTER ACCESS
  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    op_count = 0;
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, address, 3'd2, data);
    ahb_run();
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    op_count = 0;
    op_add(1'b1, HTRANS_NONSEQ, 1'b0, address, 3'd2, 32'd0);
    ahb_run();
    data = op_rdata[0];
  endtask

  task automatic read_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(address, value);
    if (value != expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic check_all_registers();
    logic [31:0] value;
    for (logic [11:0] address = 12'h000; address <= 12'h05C; address += 12'd4)
      if (is_register(address))
        ahb_read(address, value);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(posedge hclk);
  endtask

  // Random read of a status, counter or configuration register, checked against the bench's view.
  task automatic poll();
    logic [31:0] value;
    case (host_draw(6))
      0, 1: ahb_read(ADDR_STATUS, value);
      2:    ahb_read(ADDR_FILTERED + 12'(4 * host_draw(PORTS)), value);
      3:    ahb_read(ADDR_PIC_COUNT, value);
      4:    ahb_read(ADDR_INT_STATUS, value);
      default: ahb_read(12'(4 * host_range(1, 7)), value);
    endcase
  endtask

  // RESETS
  function automatic realtime minimum_reset();
    return 16.0 * core_period > 4.0 * hclk_period ? 16.0 * core_period : 4.0 * hclk_period;
  endfunction

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
  endtask

  // The core domain is reset from the second edge after the pin falls, so a picture may still start or end at the
  // first. Its bookkeeping therefore restarts just after that edge.
  always @(negedge core_rst_n) begin
    @(posedge core_clk);
    #0.01;
    starts = 0;
    pic_count_base = pictures_done;
  end

  task automatic assert_hclk_reset();
    hresetn = 1'b0;
  endtask

  task automatic release_hclk_reset();
    hresetn = 1'b1;
    hclk_release_time = $realtime;
    model_reset();
  endtask

  // Resets of the chosen domains, each held for length and released clear of its clock edges.
  task automatic reset_pulse(bit core, bit host, realtime length);
    settle(1'b1, 1'b1);
    if (core)
      assert_core_reset();
    if (host)
      assert_hclk_reset();
    #(length);
    settle(core, host);
    if (core)
      core_rst_n = 1'b1;
    if (host)
      release_hclk_reset();
  endtask

  task automatic power_up(bit shortest);
    hclk_checks = 1'b1;
    history_on = 1'b0;
    if (shortest)
      #(minimum_reset());
    else
      #(24.0 * core_period + 0.3);
    settle(1'b1, 1'b1);
    release_hclk_reset();
    core_rst_n = 1'b1;
    core_reset_time = $realtime;
    history_on = 1'b1;
    hclk_cycles(2);
  endtask

  // PICTURES
  task automatic configure();
    ahb_write(ADDR_PIC_WIDTH, geometry.width);
    ahb_write(ADDR_PIC_HEIGHT, geometry.height);
    ahb_write(ADDR_CTU_SIZE, geometry.ctu_log2);
    ahb_write(ADDR_LAG, geometry.lag);
    ahb_write(ADDR_CTRL, 32'd1);
  endtask

  task automatic config_noise_write();
    case (host_draw(4))
      0: ahb_write(ADDR_PIC_WIDTH, 8 * host_range(1, 512));
      1: ahb_write(ADDR_PIC_HEIGHT, 8 * host_range(1, 512));
      2: ahb_write(ADDR_CTU_SIZE, host_range(4, 6));
      default: ahb_write(ADDR_LAG, host_range(1, 3));
    endcase
  endtask

  task automatic start_picture();
    if (config_noise != 0)
      configure();
    ahb_write(ADDR_START, 32'd1);
    starts++;
    last_start_time = $realtime;
    if (config_noise != 0)
      repeat (host_range(1, 3))
        config_noise_write();
  endtask

  task automatic toggle_enable();
    ahb_write(ADDR_CTRL, 32'd0);
    repeat (host_range(4, 20)) begin
      poll();
      hclk_cycles(host_range(2, 10));
    end
    ahb_write(ADDR_CTRL, 32'd1);
  endtask

  // A picture may wait this long for its next output beat, longer for the slower steps of fewer lanes.
  localparam longint STALL_LIMIT = 30000 * STEP_CYCLES;

  // Waits for the output to pass a count of beats, failing when it stops moving.
  task automatic wait_output(int target);
    int     last;
    longint since;
    last = beats_out;
    since = cycle;
    while (beats_out < target) begin
      @(posedge core_clk);
      if (beats_out != last) begin
        last = beats_out;
        since = cycle;
      end else if (cycle - since > STALL_LIMIT) begin
        fail($sformatf("no output beat for %0d cycles, %0d of %0d beats out", STALL_LIMIT, beats_out, target));
        finish_run();
      end
    end
  endtask

  // Arms the next pictures as soon as STATUS shows no START waiting, polls registers, and waits for the last.
  task automatic run_pictures(int count, bit polling);
    logic [31:0] status;
    int          issued;
    int          target;
    int          last;
    longint      since;
    issued = 0;
    target = pictures_done + count;
    last = beats_out;
    since = cycle;
    while (pictures_done < target) begin
      if (issued < count) begin
        ahb_read(ADDR_STATUS, status);
        if (!status[1]) begin
          start_picture();
          issued++;
        end
      end else if (polling)
        poll();
      if (enable_toggle != 0 && host_draw(60) == 0)
        toggle_enable();
      hclk_cycles(host_range(1, polling ? 12 : 2));
      if (beats_out != last || active == 1'b0 && issued < count) begin
        last = beats_out;
        since = cycle;
      end else if (cycle - since > STALL_LIMIT) begin
        fail($sformatf("no output beat for %0d cycles in picture %0d", STALL_LIMIT, pictures_done));
        finish_run();
      end
    end
  endtask

  // Waits for a number of core cycles and fails when a transfer is granted meanwhile.
  task automatic expect_no_grant(int cycles, string what);
    int started_before;
    started_before = started;
    repeat (cycles) @(posedge core_clk);
    if (started != started_before || active)
      fail($sformatf("%s: a picture started without a START", what));
  endtask

  task automatic final_checks();
    logic [31:0] value;
    hclk_cycles(16);
    ahb_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("STATUS reads %h after the last picture", value));
    ahb_read(ADDR_INT_STATUS, value);
    ahb_read(ADDR_PIC_COUNT, value);
    for (int n = 0; n < PORTS; n++) begin
      ahb_read(ADDR_FILTERED + 12'(4 * n), value);
      if (value[15:0] != ref_progress[n])
        fail($sformatf("FILTERED%0d reads %0d at rest, ref_progress%0d is %0d", n, value, n, ref_progress[n]));
    end
  endtask

  // TESTS
  // A run that slows the core of row R-8 and not that of row R-1 is there to make the last row's counts wait.
  function automatic bit held_count_expected();
    return geometry.ctu_rows > PORTS && slow_mask[(geometry.ctu_rows - PORTS) % PORTS] &&
           !slow_mask[(geometry.ctu_rows - 1) % PORTS];
  endfunction

  // Row R-8 keeps its last transfer back until the last row has completed a CTU, or for at most PARK_LIMIT cycles.
  localparam longint PARK_LIMIT = 20000 * STEP_CYCLES;

  always @(posedge core_clk)
    if (park && (held_events > 0 || cycle - park_cycle > PARK_LIMIT))
      park <= 1'b0;

  task automatic test_stream();
    power_up(1'b0);
    configure();
    if (held_count_expected()) begin
      park = 1'b1;
      park_cycle = cycle;
    end
    core_hold = 1'b0;
    run_pictures(total, 1'b1);
    final_checks();
    if (held_count_expected() && held_events == 0)
      fail($sformatf("no slot of row %0d ended while row %0d was incomplete, so the held count was never reached",
                     geometry.ctu_rows - 1, geometry.ctu_rows - PORTS - 1));
    else if (held_events > 0)
      $display("held count reached %0d times", held_events);
  endtask

  task automatic test_workload();
    realtime first_time;
    realtime length;
    longint  cycles;
    real     ctus;
    power_up(1'b0);
    configure();
    start_picture();
    core_hold = 1'b0;
    first_time = -1.0;
    while (first_time < 0.0) begin
      @(posedge core_clk);
      if ((row_valid & row_ready) != 8'd0)
        first_time = $realtime;
    end
    run_pictures(total - 1, 1'b0);
    wait_pictures(total);
    length = done_time - first_time;
    cycles = longint'(length / core_period + 0.5) + 1;
    ctus = real'(total) * real'(geometry.width) * real'(geometry.height) / 4096.0;
    $display("workload: %0d pictures of %0dx%0d in %0d cycles", total, geometry.width, geometry.height, cycles);
    $display("FIGURE ctu_cycles %0.2f", real'(cycles) / ctus);
    $display("FIGURE lanes %0d", LANES);
    $display("workload: %0.2f cycles a CTU at 16 lanes", real'(cycles) / ctus * real'(LANES) / 16.0);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE workload_start_ns %0.1f", first_time);
    $display("FIGURE workload_end_ns %0.1f", done_time);
    final_checks();
  endtask

  // ROW CHANGE AT EVERY SLOT
  // Every row core offers its next header +header_wait cycles after its last block beat, so the draining port loses
  // its grant at every slot. The figure is taken over the slots whose last output beat falls after that of slot
  // (4, 0) and no later than that of slot (12, N-1). There the next transfer's header and the slot of the row above
  // that the lag needs are expected 8 cycles before the draining transfer's last beat, and the run fails for every
  // counted slot where they were not, because its idle cycles would then not be the row change's.
  task automatic test_row_change();
    localparam int FIRST_ROW = 4;
    localparam int LAST_ROW = 12;
    localparam int AHEAD = 8;
    int     change_port [int];              // by r * MAX_CTU_COLS + k
    int     change_port_before [int];       // port of the transfer granted before
    longint change_offered [int];           // first cycle with valid on the header
    longint change_last_before [int];       // last block beat of the transfer granted before
    longint change_first_block [int];
    int     header_wait;
    int     beats [PORTS];
    int     rows [PORTS];
    int     columns [PORTS];
    longint offered [PORTS];
    int     port_before;
    longint last_before;
    int     last_seen;
    longint since;
    longint first_end;
    longint last_end;
    int     slots;
    int     kept_grants;
    int     late_headers;
    int     late_rows;
    int     gap;
    int     gap_least;
    int     gap_longest;
    longint gap_total;
    longint least_total;                     // cycles the slots' beats and blocks take at least
    real    slot_cycles;
    real    limit;
    string  key;
    string  figure;

    if (!$value$plusargs("header_wait=%d", header_wait) || header_wait < 0) begin
      fail("row_change needs +header_wait=N, the cycles from a last block beat to the next header");
      finish_run();
    end
    if (geometry.ctu_rows <= LAST_ROW) begin
      fail($sformatf("row_change needs more than %0d CTU rows, %s has %0d", LAST_ROW, folder, geometry.ctu_rows));
      finish_run();
    end
    port_before = -1;
    last_before = -1;
    power_up(1'b0);
    configure();
    start_picture();
    core_hold = 1'b0;

    // Row-port handshakes, sampled half a cycle ahead of the accepting edge. cycle then holds the count that the
    // scoreboard gives that edge. The first headers may have been taken before START.
    @(negedge core_clk);
    for (int n = 0; n < PORTS; n++) begin
      beats[n] = open_beats[n];
      rows[n] = open_row[n];
      columns[n] = open_column[n];
      offered[n] = beats[n] > 0 || row_valid[n] ? cycle : -1;
    end
    last_seen = beats_out;
    since = cycle;
    while (pictures_done < total) begin
      @(negedge core_clk);
      for (int n = 0; n < PORTS; n++) begin
        if (row_valid[n] && beats[n] == 0 && offered[n] < 0)
          offered[n] = cycle;
        if (row_valid[n] && row_ready[n]) begin
          beats[n]++;
          if (beats[n] == 2) begin
            change_port[rows[n] * MAX_CTU_COLS + columns[n]] = n;
            change_port_before[rows[n] * MAX_CTU_COLS + columns[n]] = port_before;
            change_offered[rows[n] * MAX_CTU_COLS + columns[n]] = offered[n];
            change_last_before[rows[n] * MAX_CTU_COLS + columns[n]] = last_before;
            change_first_block[rows[n] * MAX_CTU_COLS + columns[n]] = cycle;
          end
          if (beats[n] == transfer_beats(geometry, rows[n], columns[n])) begin
            port_before = n;
            last_before = cycle;
            beats[n] = 0;
            offered[n] = -1;
            columns[n]++;
            if (columns[n] == geometry.ctu_cols) begin
              columns[n] = 0;
              rows[n] = rows[n] + PORTS < geometry.ctu_rows ? rows[n] + PORTS : n;
            end
          end
        end
      end
      if (beats_out != last_seen) begin
        last_seen = beats_out;
        since = cycle;
      end else if (cycle - since > STALL_LIMIT) begin
        fail($sformatf("no output beat for %0d cycles in the row-change run", STALL_LIMIT));
        finish_run();
      end
    end

    // Slots counted, and the row change in front of each
    first_end = u_check.slot_done_cycle[FIRST_ROW][0];
    last_end = u_check.slot_done_cycle[LAST_ROW][geometry.ctu_cols - 1];
    slots = 0;
    kept_grants = 0;
    late_headers = 0;
    late_rows = 0;
    gap_least = 1 << 30;
    gap_longest = 0;
    gap_total = 0;
    least_total = 0;
    for (int r = 0; r < geometry.ctu_rows; r++)
      for (int k = 0; k < geometry.ctu_cols; k++) begin
        int index;
        int needed;
        int least;
        if (u_check.slot_done_cycle[r][k] <= first_end || u_check.slot_done_cycle[r][k] > last_end)
          continue;
        slots++;

        // A slot takes a step for each input beat and one more than its output blocks
        least = 1 + (slot_last_col(geometry, k) - slot_first_col(geometry, k) + 1) *
                    (slot_last_row(geometry, r) - slot_first_row(geometry, r) + 1);
        if (transfer_beats(geometry, r, k) > least)
          least = transfer_beats(geometry, r, k);
        least_total += STEP_CYCLES * least;

        index = r * MAX_CTU_COLS + k;
        if (!change_port.exists(index)) begin
          fail($sformatf("row_change: slot (%0d, %0d) was counted but never granted", r, k));
          continue;
        end
        if (change_port[index] == change_port_before[index])
          kept_grants++;
        if (change_offered[index] > change_last_before[index] - AHEAD)
          late_headers++;
        needed = k + geometry.lag < geometry.ctu_cols - 1 ? k + geometry.lag : geometry.ctu_cols - 1;
        if (r > 0 && u_check.slot_done_cycle[r - 1][needed] > change_last_before[index] - AHEAD)
          late_rows++;
        gap = int'(change_first_block[index] - change_last_before[index]);
        gap_total += gap;
        if (gap < gap_least)
          gap_least = gap;
        if (gap > gap_longest)
          gap_longest = gap;
      end
    if (slots == 0) begin
      fail("row_change: no slot ended between the two slots that bound the figure");
      finish_run();
    end
    $display("row_change: headers %0d cycles after the last block, %0d slots from cycle %0d to %0d", header_wait, slots,
             first_end, last_end);
    $display("row_change: the draining port kept its grant for %0d slots", kept_grants);
    $display("row_change: %0d headers and %0d slots of the row above came later than %0d cycles ahead", late_headers,
             late_rows, AHEAD);
    if (kept_grants > 0 || late_headers > 0 || late_rows > 0)
      fail($sformatf("row_change: %0d of %0d counted slots came without a row change that was ready %0d cycles ahead",
                     kept_grants + late_headers + late_rows, slots, AHEAD));
    slot_cycles = real'(last_end - first_end) / real'(slots);
    $display("FIGURE row_change_slots %0d", slots);
    $display("FIGURE row_change_cycles %0d", last_end - first_end);
    $display("FIGURE row_change_ctu_cycles %0.2f", slot_cycles);
    $display("FIGURE row_change_ctu_cycles_at_16_lanes %0.2f", slot_cycles * real'(LANES) / 16.0);
    $display("FIGURE row_change_least_ctu_cycles %0.2f", real'(least_total) / real'(slots));
    $display("FIGURE row_change_gap_cycles %0.2f", real'(gap_total) / real'(slots));
    $display("FIGURE row_change_gap_least_cycles %0d", gap_least);
    $display("FIGURE row_change_gap_longest_cycles %0d", gap_longest);

    // A miss passes only while signoff/pending lists it under the key that make passes, and a listed row fails once
    // the figure is within the limit.
    limit = 260.0 * 16.0 / real'(LANES);
    key = "";
    void'($value$plusargs("pending_key=%s", key));
    figure = $sformatf("%0.2f cycles a slot against %0.0f at %0d lanes", slot_cycles, limit, LANES);
    if (slot_cycles > limit && $test$plusargs("pending_listed"))
      $display("row_change: %s, listed miss (signoff/pending: %s)", figure, key);
    else if (slot_cycles > limit)
      fail($sformatf("row_change: %s, a miss, and signoff/pending has no row %s", figure, key == "" ? "for it" : key));
    else if ($test$plusargs("pending_listed"))
      fail($sformatf("row_change: %s, within the limit, so the row %s must leave signoff/pending", figure, key));
    else
      $display("row_change: %s, met", figure);
    final_checks();
  endtask

  task automatic wait_pictures(int target);
    int     last;
    longint since;
    last = beats_out;
    since = cycle;
    while (pictures_done < target) begin
      @(posedge core_clk);
      if (beats_out != last) begin
        last = beats_out;
        since = cycle;
      end else if (cycle - since > STALL_LIMIT) begin
        fail($sformatf("no output beat for %0d cycles while waiting for picture %0d", STALL_LIMIT, target - 1));
        finish_run();
      end
    end
  endtask

  task automatic sweep_errors(logic [11:0] first, logic [11:0] last);
    logic [11:0] address;
    address = first;
    while (address <= last && address >= first) begin
      op_count = 0;
      for (int index = 0; index < 8 && address <= last && address >= first; index++) begin
        op_add(1'b1, HTRANS_NONSEQ, 1'b0, address, 3'd2, 32'd0);
        op_add(1'b1, HTRANS_NONSEQ, 1'b1, address, 3'd2, 32'(host_draw(1 << 30)) << 2);
        address += 12'd4;
      end
      ahb_run();
      if (address == 12'd0)
        break;
    end
  endtask

  task automatic access_sizes(logic [11:0] base);
    logic [31:0] data;
    data = base == ADDR_START || base == ADDR_SOFT_RESET || base == ADDR_CTRL ? 32'd1 :
           base == ADDR_PIC_WIDTH || base == ADDR_PIC_HEIGHT ? 32'd64 : base == ADDR_CTU_SIZE ? 32'd5 : 32'd2;
    op_count = 0;
    for (int offset = 0; offset < 4; offset++) begin
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), 3'd0, 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, base + 12'(offset), 3'd0, data);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), 3'd1, 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, base + 12'(offset), 3'd1, data);
      if (offset != 0) begin
        op_add(1'b1, HTRANS_NONSEQ, 1'b0, base + 12'(offset), 3'd2, 32'd0);
        op_add(1'b1, HTRANS_NONSEQ, 1'b1, base + 12'(offset), 3'd2, data);
      end
    end
    for (int size = 3; size < 8; size++) begin
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, base, 3'(size), 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, base, 3'(size), data);
    end
    ahb_run();
  endtask

  task automatic write_check(logic [11:0] address, logic [31:0] data);
    logic [31:0] value;
    ahb_write(address, data);
    ahb_read(address, value);
  endtask

  task automatic test_ahb();
    logic [31:0] value;
    logic [31:0] sizes [12];
    int          earlier;
    power_up(1'b0);

    // RESET VALUES AND HOLES
    check_all_registers();
    sweep_errors(12'h030, 12'h03C);
    sweep_errors(12'h060, 12'hFFC);
    check_all_registers();

    // SIZES AND ALIGNMENT
    for (logic [11:0] address = 12'h000; address <= 12'h05C; address += 12'd4)
      if (is_register(address))
        access_sizes(address);
    check_all_registers();

    // READ-WRITE FIELDS AND VALUE CHECKS
    write_check(ADDR_CTRL, 32'hFFFF_FFFE);
    write_check(ADDR_CTRL, 32'hFFFF_FFFF);
    write_check(ADDR_CTRL, 32'h0);
    write_check(ADDR_INT_ENABLE, 32'hFFFF_FFF8);
    write_check(ADDR_INT_ENABLE, 32'hFFFF_FFFF);
    write_check(ADDR_INT_ENABLE, 32'h5);
    write_check(ADDR_INT_ENABLE, 32'h0);
    sizes = '{32'd8, 32'd4096, 32'hFFFF_E100, 32'd0, 32'd4, 32'd12, 32'd4104, 32'h1FF8, 32'h1FFF, 32'hFFFF_E000,
              32'd7, 32'd1920};
    foreach (sizes[index]) begin
      write_check(ADDR_PIC_WIDTH, sizes[index]);
      write_check(ADDR_PIC_HEIGHT, sizes[index] == 32'd1920 ? 32'd1080 : sizes[index]);
    end
    foreach (sizes[index])
      if (index < 10)
        write_check(ADDR_CTU_SIZE, index < 3 ? 32'(index + 4) : index == 3 ? 32'hFFFF_FFFD : index == 4 ? 32'hFFFF_FFF8 :
                    32'(index - 5));
    write_check(ADDR_CTU_SIZE, 32'd7);
    write_check(ADDR_CTU_SIZE, 32'd6);
    write_check(ADDR_LAG, 32'd2);
    write_check(ADDR_LAG, 32'd3);
    write_check(ADDR_LAG, 32'hFFFF_FFFD);
    write_check(ADDR_LAG, 32'd0);
    write_check(ADDR_LAG, 32'hFFFF_FFFC);

    // READ-ONLY AND WRITE-ONLY REGISTERS
    write_check(ADDR_ID, 32'hFFFF_FFFF);
    write_check(ADDR_ID, 32'd0);
    write_check(ADDR_STATUS, 32'hFFFF_FFFF);
    write_check(ADDR_PIC_COUNT, 32'hFFFF_FFFF);
    for (int n = 0; n < PORTS; n++)
      write_check(ADDR_FILTERED + 12'(4 * n), 32'h0000_FFFF);
    write_check(ADDR_START, 32'd0);
    write_check(ADDR_SOFT_RESET, 32'd0);
    write_check(ADDR_INT_STATUS, 32'h7);
    hclk_cycles(12);
    check_all_registers();

    // IDLE, BUSY AND THE OTHER SUBORDINATE
    op_count = 0;
    op_add(1'b1, HTRANS_IDLE, 1'b1, ADDR_CTRL, 3'd2, 32'd1);
    op_add(1'b1, HTRANS_BUSY, 1'b1, ADDR_CTRL, 3'd2, 32'd1);
    op_add(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 3'd2, 32'd1);
    op_add(1'b1, HTRANS_IDLE, 1'b0, 12'h100, 3'd2, 32'd0);
    op_add(1'b1, HTRANS_BUSY, 1'b1, ADDR_START, 3'd2, 32'd1);
    op_add(1'b0, HTRANS_NONSEQ, 1'b1, ADDR_START, 3'd2, 32'd1);
    op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_CTRL, 3'd2, 32'd0);
    ahb_run();
    if (op_rdata[6] != 32'd0)
      fail($sformatf("CTRL reads %h after IDLE, BUSY and unselected writes", op_rdata[6]));
    hclk_cycles(12);
    read_expect(ADDR_STATUS, 32'd0, "START written by IDLE, BUSY or an unselected transfer");

    // BACK-TO-BACK TRANSFERS AND WAIT STATES OF THE OTHER SUBORDINATE
    for (int round = 0; round < 4; round++) begin
      op_count = 0;
      op_add(1'b0, HTRANS_NONSEQ, 1'b1, 12'h010, 3'd2, 32'd5);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_ID, 3'd2, 32'd0);
      op_add(1'b0, HTRANS_NONSEQ, 1'b0, 12'h020, 3'd2, 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_LAG, 3'd2, 32'd2 + 32'(round % 2));
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_LAG, 3'd2, 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, 12'h034, 3'd2, 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTU_SIZE, 3'd2, 32'd3);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_CTU_SIZE, 3'd2, 32'd0);
      op_add(1'b0, HTRANS_NONSEQ, 1'b0, 12'h000, 3'd2, 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, 12'h031, 3'd2, 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_INT_ENABLE, 3'd2, 32'd3);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_INT_ENABLE, 3'd2, 32'd0);
      ahb_run();
    end
    ahb_write(ADDR_INT_ENABLE, 32'd0);

    // INTERRUPTS FROM A PICTURE WITH A WRONG HEADER
    configure();
    header_error_allowed = 1'b1;
    core_hold = 1'b0;
    start_picture();
    wait_pictures(1);
    hclk_cycles(12);
    read_expect(ADDR_INT_STATUS, INT_PICTURE_DONE | INT_HEADER_ERROR, "after a picture with a wrong header");
    if (irq)
      fail("irq is high with INT_ENABLE clear");
    ahb_write(ADDR_INT_ENABLE, INT_PICTURE_DONE);
    hclk_cycles(2);
    if (!irq)
      fail("irq is low with picture_done set and enabled");
    ahb_write(ADDR_INT_STATUS, 32'd0);
    read_expect(ADDR_INT_STATUS, INT_PICTURE_DONE | INT_HEADER_ERROR, "writing 0 to INT_STATUS");
    ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE);
    read_expect(ADDR_INT_STATUS, INT_HEADER_ERROR, "clearing picture_done");
    hclk_cycles(2);
    if (irq)
      fail("irq stays high after picture_done was cleared");
    ahb_write(ADDR_INT_ENABLE, INT_HEADER_ERROR);
    hclk_cycles(2);
    if (!irq)
      fail("irq is low with header_error set and enabled");
    ahb_write(ADDR_INT_STATUS, INT_HEADER_ERROR);
    read_expect(ADDR_INT_STATUS, 32'd0, "clearing header_error");
    header_error_allowed = 1'b0;
    hclk_cycles(2);
    if (irq)
      fail("irq stays high after header_error was cleared");
    ahb_read(ADDR_PIC_COUNT, value);

    // START WHILE ARMED
    ahb_write(ADDR_CTRL, 32'd0);
    start_picture();
    earlier = 0;
    do begin
      hclk_cycles(2);
      ahb_read(ADDR_STATUS, value);
      earlier++;
    end while (value[1:0] != STATUS_BUSY && earlier < 20);
    if (value[1:0] != STATUS_BUSY)
      fail($sformatf("STATUS reads %h after START with CTRL.enable clear, expected busy alone", value));
    start_picture();
    read_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ARMED, "second START while a picture waits for enable");
    overrun_allowed = 1'b1;
    ahb_write(ADDR_START, 32'd1);
    read_expect(ADDR_INT_STATUS, INT_START_OVERRUN, "START while one is armed");
    read_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ARMED, "START while one is armed");
    ahb_write(ADDR_INT_ENABLE, INT_START_OVERRUN);
    hclk_cycles(2);
    if (!irq)
      fail("irq is low with start_overrun set and enabled");
    ahb_write(ADDR_INT_STATUS, INT_START_OVERRUN);
    overrun_allowed = 1'b0;
    hclk_cycles(2);
    if (irq)
      fail("irq stays high after start_overrun was cleared");
    ahb_write(ADDR_CTRL, 32'd1);
    wait_pictures(3);
    hclk_cycles(12);
    ahb_read(ADDR_PIC_COUNT, value);
    read_expect(ADDR_INT_STATUS, INT_PICTURE_DONE, "after the two armed pictures");
    ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE);

    // BACK-TO-BACK PICTURES
    // The second START is armed before the first picture ends, so busy may stay high in between, but every picture
    // sets picture_done once and counts once.
    start_picture();
    do
      ahb_read(ADDR_STATUS, value);
    while (value[1]);
    start_picture();
    for (int index = 0; index < 2; index++) begin
      earlier = pictures_done;
      wait_pictures(earlier + 1);
      hclk_cycles(12);
      read_expect(ADDR_INT_STATUS, INT_PICTURE_DONE, $sformatf("back-to-back picture %0d ended", index));
      read_expect(ADDR_PIC_COUNT, 32'(pictures_done - pic_count_base),
                  $sformatf("back-to-back picture %0d ended", index));
      ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE);
      hclk_cycles(16);
      ahb_read(ADDR_INT_STATUS, value);
      if (value[0] && pictures_done == earlier + 1)
        fail($sformatf("picture_done set again after back-to-back picture %0d was cleared", index));
    end

    // CLEAR AROUND THE PICTURE-DONE EVENT
    // The clear moves one hclk cycle a picture, so one of them meets the event in its own cycle.
    ahb_write(ADDR_INT_ENABLE, INT_PICTURE_DONE);
    for (int offset = 0; offset < 12 && pictures_done + 1 < total; offset++) begin
      start_picture();
      earlier = pictures_done;
      while (pictures_done == earlier)
        @(posedge hclk);
      hclk_cycles(offset);
      ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE);
      hclk_cycles(16);
      ahb_read(ADDR_INT_STATUS, value);
      if (irq_rise_time < done_time)
        fail($sformatf("picture_done of picture %0d never raised irq (clear %0d cycles after the last beat)",
                       pictures_done - 1, offset));
      if (value[0] != irq)
        fail($sformatf("irq is %b with INT_STATUS %h and INT_ENABLE 1", irq, value));
      if (value[0]) begin
        ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE);
        hclk_cycles(2);
      end
    end
    ahb_write(ADDR_INT_ENABLE, 32'd0);
    final_checks();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    power_up(1'b0);
    configure();
    core_hold = 1'b0;

    // RESET IN MID-TRAFFIC WITH THE STREAM STALLED
    start_picture();
    wait_output(picture_blocks * 2 / 5);
    do
      ahb_read(ADDR_STATUS, value);
    while (value[1]);
    start_picture();
    read_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ARMED, "START behind a running picture");
    tready_low = 1'b1;
    repeat (40) @(posedge core_clk);
    settle(1'b1, 1'b1);
    assert_core_reset();
    #(minimum_reset() + real'(host_draw(32)) * core_period);
    settle(1'b1, 1'b1);

    // First cycle after the reset: every row port offers, the stream is ready and the bus reads STATUS.
    core_rst_n = 1'b1;
    tready_low = 1'b0;
    tready_high = 1'b1;
    op_count = 0;
    op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    for (int n = 0; n < PORTS; n++)
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_FILTERED + 12'(4 * n), 3'd2, 32'd0);
    ahb_run();
    for (int index = 0; index < op_count; index++) begin
      if (op_rdata[index] != 32'd0)
        fail($sformatf("%s returns %h in the first cycle after core_rst_n rose", op_text(index), op_rdata[index]));
    end
    for (logic [11:0] address = ADDR_CTRL; address <= ADDR_INT_ENABLE; address += 12'd4)
      if (address != ADDR_STATUS && address != ADDR_INT_STATUS)
        ahb_read(address, value);
    tready_high = 1'b0;
    expect_no_grant(300, "after core_rst_n");
    run_pictures(2, 1'b1);

    // SOFT RESET IN MID-TRAFFIC
    start_picture();
    wait_output(beats_out + picture_blocks / 2);
    tready_low = 1'b1;
    repeat (40) @(posedge core_clk);
    if (!m_axis_tvalid)
      $display("note: no beat was waiting when SOFT_RESET was written");
    @(negedge core_clk);
    core_flush = 1'b1;
    soft_window = 1'b1;
    ahb_write(ADDR_SOFT_RESET, 32'd1);
    hclk_cycles(60);
    @(negedge core_clk);
    starts = 0;
    core_reset_time = $realtime;
    pic_count_base = pictures_done;
    soft_window = 1'b0;
    core_flush = 1'b0;
    tready_low = 1'b0;
    read_expect(ADDR_STATUS, 32'd0, "after SOFT_RESET");
    for (int n = 0; n < PORTS; n++)
      read_expect(ADDR_FILTERED + 12'(4 * n), 32'd0, "after SOFT_RESET");
    check_all_registers();
    expect_no_grant(300, "after SOFT_RESET");
    run_pictures(1, 1'b1);
    final_checks();
  endtask

  task automatic test_hreset();
    logic [31:0] value;
    int          started_then;
    power_up(1'b0);
    configure();
    core_hold = 1'b0;

    // HRESETN IN MID-TRAFFIC WITH A START ARMED
    start_picture();
    wait_output(picture_blocks / 3);
    do
      ahb_read(ADDR_STATUS, value);
    while (value[1]);
    start_picture();
    read_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ARMED, "START behind a running picture");
    settle(1'b1, 1'b1);
    assert_hclk_reset();

    // Transfers while hresetn is low are not taken, so neither START may reach the core.
    hclk_cycles(2);
    op_count = 0;
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_START, 3'd2, 32'd1);
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_WIDTH, 3'd2, 32'd64);
    op_add(1'b1, HTRANS_NONSEQ, 1'b0, 12'h030, 3'd2, 32'd0);
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_START, 3'd2, 32'd1);
    for (int index = 0; index < op_count; index++)
      op_taken[index] = 1'b0;
    ahb_run();
    #(5.0 * hclk_period);
    settle(1'b0, 1'b1);
    release_hclk_reset();
    starts = started;

    // First cycle after the reset: the write lands while the synchronizer still holds the reset.
    op_count = 0;
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_WIDTH, 3'd2, 32'd64);
    op_taken[0] = 1'b0;
    ahb_run();
    hclk_cycles(2);
    read_expect(ADDR_PIC_WIDTH, PIC_WIDTH_RESET, "write in the first hclk cycle after hresetn rose");
    read_expect(ADDR_CTRL, 32'd0, "after hresetn");
    hclk_cycles(12);
    check_all_registers();

    // The core keeps its enable, so the running picture ends with CTRL still reading 0.
    wait_pictures(1);
    expect_no_grant(400, "after the armed START was dropped by hresetn");
    configure();
    hclk_cycles(12);
    read_expect(ADDR_STATUS, 32'd0, "after the running picture ended");
    ahb_read(ADDR_PIC_COUNT, value);
    read_expect(ADDR_INT_STATUS, INT_PICTURE_DONE, "picture ended after hresetn");
    ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE);
    run_pictures(1, 1'b1);

    // PICTURE END WHILE HRESETN IS LOW
    started_then = started;
    start_picture();
    while (started == started_then || granted < geometry.ctu_cols * geometry.ctu_rows)
      @(posedge core_clk);
    settle(1'b1, 1'b1);
    assert_hclk_reset();
    wait_pictures(3);
    #(20.0 * hclk_period);
    settle(1'b0, 1'b1);
    release_hclk_reset();
    op_count = 0;
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_LAG, 3'd2, 32'd0);
    op_taken[0] = 1'b0;
    ahb_run();
    hclk_cycles(13);
    read_expect(ADDR_INT_STATUS, 32'd0, "picture ended while hresetn was low");
    read_expect(ADDR_STATUS, 32'd0, "picture ended while hresetn was low");
    configure();
    run_pictures(1, 1'b1);
    hclk_cycles(12);
    read_expect(ADDR_INT_STATUS, INT_PICTURE_DONE, "picture after hresetn");
    final_checks();
  endtask

  // RESETS IN MID-TRANSFER
  localparam int HIT_BLOCKS = 100;

  // Finds a port whose next edge takes block HIT_BLOCKS of a transfer, and returns just after the edge before it.
  // The port is -1 when the picture ends first.
  task automatic wait_hit(output int port);
    int done_before;
    done_before = pictures_done;
    port = -1;
    while (port < 0 && pictures_done == done_before) begin
      @(posedge core_clk);
      #0.01;
      for (int n = 0; n < PORTS; n++)
        if (port < 0 && open_beats[n] == HIT_BLOCKS && row_valid[n] && row_ready[n])
          port = n;
    end
  endtask

  function automatic void check_hit(string what, int port, int row, int column);
    if (open_beats[port] != HIT_BLOCKS + 1)
      fail($sformatf("%s: port %0d has %0d beats of row %0d transfer %0d accepted, expected the header and %0d blocks",
                     what, port, open_beats[port], row, column, HIT_BLOCKS));
    else
      $display("note: %s after header and %0d blocks on port %0d (row %0d, transfer %0d, cycle %0d)", what,
               HIT_BLOCKS, port, row, column, cycle);
  endfunction

  task automatic test_reset_mid_transfer();
    int port;
    int row;
    int column;
    power_up(1'b0);
    configure();
    core_hold = 1'b0;

    // CORE_RST_N AFTER HEADER AND 100 BLOCKS
    // The core domain still takes a beat at the first edge after the pin falls, so the pin falls in the cycle whose
    // edge takes block 100. The domain then enters reset with block 101 offered and not taken.
    start_picture();
    wait_output(beats_out + host_range(picture_blocks / 8, picture_blocks / 2));
    wait_hit(port);
    if (port < 0) begin
      fail($sformatf("no transfer reached %0d blocks before the picture ended, so core_rst_n was not tested",
                     HIT_BLOCKS));
      finish_run();
    end
    row = open_row[port];
    column = open_column[port];
    settle(1'b1, 1'b1);
    if (open_beats[port] != HIT_BLOCKS || !row_valid[port] || !row_ready[port])
      fail($sformatf("port %0d moved on before core_rst_n fell", port));
    keep_transfer = keep_on_pin_reset;
    assert_core_reset();
    @(posedge core_clk);
    #0.01;
    check_hit("core_rst_n", port, row, column);
    #(minimum_reset() - ($realtime - core_reset_time));
    settle(1'b1, 1'b1);
    core_rst_n = 1'b1;
    keep_transfer = 1'b0;
    if (!keep_on_pin_reset)
      rewind_open_transfers();
    expect_no_grant(300, "after core_rst_n in mid-transfer");
    run_pictures(1, 1'b1);

    // SOFT_RESET AFTER HEADER AND 100 BLOCKS
    // The row cores are cleared and the stream stalled before the edge that takes block 100, so nothing else moves
    // on the port while the write crosses to the core domain.
    start_picture();
    wait_output(beats_out + host_range(picture_blocks / 8, picture_blocks / 2));
    wait_hit(port);
    if (port < 0) begin
      fail($sformatf("no transfer reached %0d blocks before the picture ended, so SOFT_RESET was not tested",
                     HIT_BLOCKS));
      finish_run();
    end
    row = open_row[port];
    column = open_column[port];
    @(negedge core_clk);
    keep_transfer = keep_on_soft_reset;
    core_flush = 1'b1;
    tready_low = 1'b1;
    @(posedge core_clk);
    #0.01;
    check_hit("SOFT_RESET", port, row, column);
    @(negedge core_clk);
    soft_window = 1'b1;
    ahb_write(ADDR_SOFT_RESET, 32'd1);
    hclk_cycles(60);
    @(negedge core_clk);
    starts = 0;
    core_reset_time = $realtime;
    pic_count_base = pictures_done;
    soft_window = 1'b0;
    core_flush = 1'b0;
    keep_transfer = 1'b0;
    tready_low = 1'b0;
    if (!keep_on_soft_reset)
      rewind_open_transfers();
    read_expect(ADDR_STATUS, 32'd0, "after SOFT_RESET in mid-transfer");
    expect_no_grant(300, "after SOFT_RESET in mid-transfer");
    run_pictures(1, 1'b1);
    final_checks();
  endtask

  // SOFT_RESET ACROSS THE PHASES OF A STEP
  // Below 16 lanes a step takes several core cycles, and a soft reset may start in any of them. Each reset of the
  // sweep is aimed at one offset from the last output push, which marks the end of a step, so that while the
  // pipeline moves the resets start in every phase. The first round keeps the stream ready around the reset, the
  // second leaves it to the random stalls.
  int      sweep_rounds = 2;                 // resets of a sweep, in rounds of one for each offset
  int      sweep_resets = 0;
  int      sweep_skip = -1;                  // an offset that the sweep leaves out, for its bad case
  int      sweep_index = -1;                 // reset under way, also read by benches built around this one
  int      sweep_target = -1;
  realtime push_time = -1.0;                 // last core_clk edge that pushed an output beat
  realtime core_edge_period = 0.0;
  realtime core_edge_time = -1.0;
  logic    valid_after_edge = 1'b1;

  // An output beat was pushed at an edge after which m_axis_tvalid is high and before which it was low. Each edge
  // sees the value that the edge before it left, so a push is known one edge late.
  always @(posedge core_clk) begin
    if (!valid_after_edge && m_axis_tvalid)
      push_time = core_edge_time;
    valid_after_edge = m_axis_tvalid;
    if (core_edge_time >= 0.0)
      core_edge_period = $realtime - core_edge_time;
    core_edge_time = $realtime;
  end

  // Waits for an hclk edge from which a SOFT_RESET write meets core_clk at the given offset after a recent push.
  // The write's data phase ends at the second hclk edge, where the request leaves for the core domain.
  task automatic aim_soft_reset(int target, output longint offset);
    realtime request_time;
    realtime elapsed;
    realtime distance;
    int      tries;
    tries = 0;
    forever begin
      @(posedge hclk);
      #0.01;
      tries++;
      if (tries > 4000) begin
        fail($sformatf("SOFT_RESET %0d found no hclk edge at offset %0d of a step", sweep_index, target));
        finish_run();
      end
      if (STEP_CYCLES == 1)
        break;
      if (push_time < 0.0 || $realtime - push_time > 2.0 * real'(STEP_CYCLES) * core_edge_period)
        continue;
      request_time = $realtime - 0.01 + 2.0 * hclk_period;
      elapsed = request_time - push_time;
      offset = longint'($floor(elapsed / core_edge_period)) + 1;
      distance = elapsed - real'(offset - 1) * core_edge_period;
      if (distance > 0.05 && core_edge_period - distance > 0.05 && offset % STEP_CYCLES == target)
        break;
    end
  endtask

  task automatic sweep_reset(int index);
    longint offset;
    string  stream;
    sweep_index = index;
    sweep_target = index % STEP_CYCLES;
    if (sweep_target == sweep_skip)
      sweep_target = (sweep_target + 1) % STEP_CYCLES;
    offset = 0;
    if (index < STEP_CYCLES) begin
      @(negedge core_clk);
      tready_high = 1'b1;
    end
    aim_soft_reset(sweep_target, offset);
    soft_window = 1'b1;
    window_traffic = 1'b1;
    ahb_write(ADDR_SOFT_RESET, 32'd1);
    keep_transfer = keep_on_soft_reset;
    core_flush = 1'b1;
    stream = index < STEP_CYCLES ? "with the stream ready" : "under stalls";
    $display("note: SOFT_RESET %0d aimed at offset %0d of %0d, its request meets core_clk %0d edges after a push %s",
             index, sweep_target, STEP_CYCLES, offset, stream);
    hclk_cycles(60);
    @(negedge core_clk);
    starts = 0;
    core_reset_time = $realtime;
    pic_count_base = pictures_done;
    soft_window = 1'b0;
    window_traffic = 1'b0;
    core_flush = 1'b0;
    keep_transfer = 1'b0;
    tready_high = 1'b0;
  endtask

  task automatic test_soft_reset_sweep();
    power_up(1'b0);
    configure();
    core_hold = 1'b0;
    if (sweep_resets < 1)
      fail($sformatf("+rounds=%0d leaves the sweep with no reset", sweep_rounds));
    for (int index = 0; index < sweep_resets; index++) begin
      start_picture();
      wait_output(beats_out + host_range(picture_blocks / 8, picture_blocks / 2));
      sweep_reset(index);
      read_expect(ADDR_STATUS, 32'd0, $sformatf("after SOFT_RESET %0d", index));
      expect_no_grant(300, $sformatf("after SOFT_RESET %0d", index));
      run_pictures(1, 1'b1);
    end
    final_checks();
  endtask

  // One reset of the chosen domains at minimum length, then the outcome the specification gives.
  task automatic minimum_reset_case(bit core, bit host, string what);
    logic [31:0] value;
    reset_pulse(core, host, minimum_reset());
    if (host && !core)
      starts = started;

    // First cycle after the reset, when the synchronizer of a reset bus still holds it
    op_count = 0;
    if (!host)
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    else if (core)
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, 12'h030, 3'd2, 32'h7);
    else
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_START, 3'd2, 32'd1);
    op_taken[0] = !host;
    ahb_run();
    if (!host && op_rdata[0][1:0] != 2'b00)
      fail($sformatf("%s: STATUS reads %h in the first cycle after the reset", what, op_rdata[0]));
    hclk_cycles(3);
    if (host) begin
      ahb_read(ADDR_STATUS, value);
      if (value[1])
        fail($sformatf("%s: STATUS.armed is set after a START in the first cycle after the reset", what));
    end
    hclk_cycles(12);
    check_all_registers();
    if (host)
      configure();
    if (core)
      expect_no_grant(200, what);
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    int          busy_before;
    int          started_then;
    power_up(1'b1);
    configure();
    core_hold = 1'b0;

    // FROM A STATE LEFT BY TRAFFIC
    for (int kind = 0; kind < 3; kind++) begin
      start_picture();
      wait_output(beats_out + host_range(picture_blocks / 10, picture_blocks * 4 / 5));
      if (kind != 2) begin
        do
          ahb_read(ADDR_STATUS, value);
        while (value[1]);
        start_picture();
      end
      config_noise_write();
      minimum_reset_case(kind != 1, kind != 0, kind == 0 ? "core_rst_n alone" : kind == 1 ? "hresetn alone" :
                         "both resets");
      if (kind == 1) begin
        wait_pictures(pictures_done + 1);
        starts = started;
        expect_no_grant(200, "hresetn dropped the armed START");
      end
      configure();
      run_pictures(1, 1'b1);
    end

    // RESETS ACROSS THE START HANDSHAKE
    // The reset falls a whole number of core cycles after the START write, in every cycle of the crossing.
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 28; offset++) begin
        started_then = kind == 1 ? started : 0;
        ahb_write(ADDR_START, 32'd1);
        starts++;
        last_start_time = $realtime;
        #(real'(offset) * core_period);
        reset_pulse(kind != 1, kind != 0, minimum_reset());
        if (kind != 0) begin
          starts = started_then + 1;
          hclk_cycles(14);
          ahb_read(ADDR_STATUS, value);
          if (value[1])
            fail($sformatf("STATUS.armed is set after hresetn, START %0d core cycles before it", offset));
          busy_before = int'(value[0]);
          configure();
          repeat (300) @(posedge core_clk);
          if (started - started_then != busy_before)
            fail($sformatf("STATUS.busy was %0d after hresetn %0d core cycles after START, but %0d pictures started",
                           busy_before, offset, started - started_then));
          if (kind == 2 && started != 0)
            fail($sformatf("a picture ran after both resets, %0d core cycles after START", offset));
          starts = started;
        end else begin
          hclk_cycles(1);
          read_expect(ADDR_STATUS, 32'd0, $sformatf("core_rst_n %0d core cycles after START", offset));
          expect_no_grant(100, $sformatf("core_rst_n %0d core cycles after START", offset));
        end
        if (active || started != 0)
          reset_pulse(1'b1, 1'b0, minimum_reset());
        hclk_cycles(14);
      end

    run_pictures(1, 1'b1);
    final_checks();
  endtask

  // START AROUND A CORE RESET
  // A START that completes with OKAY once the hclk side has seen a core reset, or after a SOFT_RESET write, must arm
  // its picture. The STATUS read right behind it must show the picture armed or busy, and the picture must end.
  task automatic start_and_status(output logic [31:0] status);
    op_count = 0;
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_START, 3'd2, 32'd1);
    op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    op_check[1] = 1'b0;
    ahb_run();
    status = op_rdata[1];
    starts++;
    last_start_time = op_time[0];
  endtask

  task automatic expect_start_kept(logic [31:0] status, string what);
    int done_before;
    if (status[1:0] == 2'b00) begin
      fail($sformatf("%s: STATUS reads 0 after a START that completed with OKAY", what));
      starts--;
      return;
    end
    done_before = pictures_done;
    repeat (2000 * STEP_CYCLES)
      if (!active && pictures_done == done_before)
        @(posedge core_clk);
    if (!active && pictures_done == done_before) begin
      fail($sformatf("%s: STATUS reads %h, but the picture did not start", what, status));
      starts--;
      return;
    end
    wait_pictures(done_before + 1);
    hclk_cycles(12);
    read_expect(ADDR_INT_STATUS, INT_PICTURE_DONE, what);
    ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE);
  endtask

  task automatic end_soft_window();
    @(negedge core_clk);
    starts = 0;
    core_reset_time = $realtime;
    pic_count_base = pictures_done;
    soft_window = 1'b0;
    core_flush = 1'b0;
  endtask

  task automatic test_start_near_reset();
    logic [31:0] status;
    realtime     fall;
    realtime     rise;
    realtime     lead;
    int          edges;
    power_up(1'b0);
    configure();
    core_hold = 1'b0;
    start_and_status(status);
    expect_start_kept(status, "first START");

    // WHILE CORE_RST_N IS LOW
    // The address phase starts 4 to 6 hclk cycles after the fall, and the pin rises once STATUS has been read.
    for (int cycles = 4; cycles <= 6; cycles++) begin
      settle(1'b1, 1'b1);
      assert_core_reset();
      fall = $realtime;
      do
        @(posedge hclk);
      while ($realtime - fall < real'(cycles) * hclk_period);
      start_and_status(status);
      if ($realtime - fall < minimum_reset())
        #(minimum_reset() - ($realtime - fall));
      settle(1'b1, 1'b1);
      core_rst_n = 1'b1;
      expect_start_kept(status, $sformatf("START written %0d hclk cycles after core_rst_n fell", cycles));
    end

    // AFTER CORE_RST_N RISES
    // The data phase of the START ends k half hclk cycles and a fraction of a cycle after the pin rises.
    for (int half = 0; half <= 24; half++) begin
      settle(1'b1, 1'b1);
      assert_core_reset();
      fall = $realtime;
      @(posedge hclk);
      edges = 0;
      lead = real'(half) * hclk_period / 2.0 + 0.2;
      rise = $realtime + 2.0 * hclk_period - lead;
      while (rise < fall + minimum_reset() || !clear_of_edges(rise, 1'b1, 1'b1))
        if (rise < fall + minimum_reset()) begin
          edges++;
          rise += hclk_period;
        end else begin
          rise -= 0.05;
          lead += 0.05;
        end
      fork
        begin
          #(rise - $realtime);
          core_rst_n = 1'b1;
        end
        begin
          repeat (edges)
            @(posedge hclk);
          start_and_status(status);
        end
      join
      expect_start_kept(status, $sformatf("START %0.2f ns (%0d half hclk cycles) after core_rst_n rose", lead, half));
    end

    // AFTER SOFT_RESET
    // The START follows the SOFT_RESET write with 0 to 7 idle cycles between. The row cores are held until the
    // soft reset is over, so that the picture starts after the window.
    for (int idle = 0; idle < 8; idle++) begin
      @(negedge core_clk);
      core_flush = 1'b1;
      soft_window = 1'b1;
      op_count = 0;
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_SOFT_RESET, 3'd2, 32'd1);
      repeat (idle)
        op_add(1'b1, HTRANS_IDLE, 1'b0, ADDR_ID, 3'd2, 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_START, 3'd2, 32'd1);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
      op_check[op_count - 1] = 1'b0;
      ahb_run();
      status = op_rdata[op_count - 1];
      hclk_cycles(60);
      end_soft_window();
      starts = 1;
      last_start_time = $realtime;
      expect_start_kept(status, $sformatf("START with %0d idle hclk cycles after SOFT_RESET", idle));
    end

    // ARMED BEFORE SOFT_RESET
    // With the row cores held the first picture stays busy, so the second START waits armed until the reset drops
    // both.
    @(negedge core_clk);
    core_flush = 1'b1;
    start_picture();
    hclk_cycles(12);
    start_picture();
    read_expect(ADDR_STATUS, STATUS_BUSY | STATUS_ARMED, "second START behind a held picture");
    soft_window = 1'b1;
    ahb_write(ADDR_SOFT_RESET, 32'd1);
    hclk_cycles(60);
    end_soft_window();
    read_expect(ADDR_STATUS, 32'd0, "START armed before SOFT_RESET");
    expect_no_grant(300, "START armed before SOFT_RESET");

    // BEFORE THE HCLK SIDE SEES CORE_RST_N
    // The pin falls in the data phase of the START, so the write completes at the first hclk edge after the fall,
    // before the hclk side can see the reset.
    @(posedge hclk);
    fall = $realtime + hclk_period + 0.3;
    while (!clear_of_edges(fall, 1'b1, 1'b1))
      fall += 0.05;
    fork
      begin
        #(fall - $realtime);
        assert_core_reset();
      end
      start_and_status(status);
    join
    #(minimum_reset() - ($realtime - fall));
    settle(1'b1, 1'b1);
    core_rst_n = 1'b1;
    starts = 0;
    hclk_cycles(12);
    read_expect(ADDR_STATUS, 32'd0, "START in the cycle in which core_rst_n fell");
    expect_no_grant(300, "START in the cycle in which core_rst_n fell");

    // SOFT_RESET FIRST AFTER HRESETN
    // hresetn alone is pulsed, and the first transfer taken after it is a SOFT_RESET whose address phase ends at the
    // third hclk edge after the release, while the hclk side still sees the core as in reset. The configuration,
    // which hresetn cleared, and the START follow back to back. The window check must see the ports close.
    @(negedge core_clk);
    core_flush = 1'b1;
    soft_window = 1'b1;
    settle(1'b0, 1'b1);
    assert_hclk_reset();
    #(7.0 * hclk_period);
    settle(1'b0, 1'b1);
    release_hclk_reset();
    op_count = 0;
    op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_ID, 3'd2, 32'd0);
    op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_ID, 3'd2, 32'd0);
    op_taken[0] = 1'b0;
    op_taken[1] = 1'b0;
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_SOFT_RESET, 3'd2, 32'd1);
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTRL, 3'd2, 32'd1);
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_WIDTH, 3'd2, geometry.width);
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_PIC_HEIGHT, 3'd2, geometry.height);
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_CTU_SIZE, 3'd2, geometry.ctu_log2);
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_LAG, 3'd2, geometry.lag);
    op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_START, 3'd2, 32'd1);
    op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
    op_check[op_count - 1] = 1'b0;
    ahb_run();
    status = op_rdata[op_count - 1];
    hclk_cycles(60);
    end_soft_window();
    starts = 1;
    last_start_time = $realtime;
    expect_start_kept(status, "START behind a SOFT_RESET taken first after hresetn");

    // SOFT_RESET AS CORE_RST_N ENDS
    // The data phase of the SOFT_RESET ends at hclk edge 1 to 8 after core_rst_n rises, which takes in the last
    // cycles in which the hclk side still sees the pin reset. The START follows four cycles behind it. The soft reset
    // window opens five core_clk edges after the rise, so that the ports' release after the pin is judged first.
    for (int edge_after = 1; edge_after <= 8; edge_after++) begin
      @(negedge core_clk);
      core_flush = 1'b1;
      settle(1'b1, 1'b1);
      assert_core_reset();
      #(minimum_reset());
      @(posedge hclk);
      rise = $realtime + 1.5 * hclk_period;
      while (!clear_of_edges(rise, 1'b1, 1'b1))
        rise += 0.05;
      op_count = 0;
      repeat (edge_after - 1)
        op_add(1'b1, HTRANS_IDLE, 1'b0, ADDR_ID, 3'd2, 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_SOFT_RESET, 3'd2, 32'd1);
      repeat (3)
        op_add(1'b1, HTRANS_IDLE, 1'b0, ADDR_ID, 3'd2, 32'd0);
      op_add(1'b1, HTRANS_NONSEQ, 1'b1, ADDR_START, 3'd2, 32'd1);
      op_add(1'b1, HTRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 32'd0);
      op_check[op_count - 1] = 1'b0;
      fork
        begin
          #(rise - $realtime);
          core_rst_n = 1'b1;
          repeat (5)
            @(posedge core_clk);
          @(negedge core_clk);
          soft_window = 1'b1;
        end
        ahb_run();
      join
      status = op_rdata[op_count - 1];
      hclk_cycles(60);
      end_soft_window();
      starts = 1;
      last_start_time = $realtime;
      expect_start_kept(status, $sformatf("START behind a SOFT_RESET completed at hclk edge %0d after core_rst_n rose",
                                          edge_after));
    end

    run_pictures(1, 1'b1);
    final_checks();
  endtask

  // EVENTS AROUND A CORE RESET
  // picture_done and header_error of the core domain must reach INT_STATUS and irq when core_rst_n falls soon after
  // the event. Each reset falls k hclk cycles and a random fraction of a cycle after the beat that caused it.
  logic    header_watch = 1'b0;
  realtime header_time = -1.0;

  always @(posedge core_clk)
    if (header_watch && row_valid[0] && row_ready[0]) begin
      header_time = $realtime;
      header_watch = 1'b0;
    end

  task automatic core_reset_after(realtime from, int cycles);
    realtime fall;
    fall = from + real'(cycles) * hclk_period + 0.05 * real'(host_draw(int'(hclk_period / 0.05)));
    if (fall > $realtime)
      #(fall - $realtime);
    reset_pulse(1'b1, 1'b0, minimum_reset());
  endtask

  task automatic expect_event(logic [31:0] bits, realtime event_time, string what);
    logic [31:0] value;
    hclk_cycles(20);
    ahb_read(ADDR_INT_STATUS, value);
    if ((value & bits) != bits)
      fail($sformatf("%s: INT_STATUS reads %h 20 hclk cycles after core_rst_n rose", what, value));
    if (irq_rise_time < event_time)
      fail($sformatf("%s: irq never rose", what));
    ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE | INT_HEADER_ERROR);
    hclk_cycles(2);
  endtask

  task automatic test_event_near_reset();
    power_up(1'b0);
    configure();
    ahb_write(ADDR_INT_ENABLE, INT_PICTURE_DONE | INT_HEADER_ERROR);
    ahb_write(ADDR_INT_STATUS, INT_PICTURE_DONE | INT_HEADER_ERROR | INT_START_OVERRUN);
    core_hold = 1'b0;

    // PICTURE_DONE
    for (int cycles = 0; cycles <= 16; cycles++) begin
      start_picture();
      wait_pictures(pictures_done + 1);
      core_reset_after(done_time, cycles);
      expect_event(INT_PICTURE_DONE, done_time, $sformatf("core_rst_n %0d hclk cycles after the last beat", cycles));
    end

    // HEADER_ERROR
    // After each reset port 0 takes a wrong first header, and the row cores are then held through the next reset,
    // so that no new header sets the bit again before it is read. A header taken at one of the last three core edges
    // before the domain enters reset sets no header_error, so the sweep starts one hclk cycle after the header.
    header_error_allowed = 1'b1;
    bad_header = 0;
    core_flush = 1'b1;
    reset_pulse(1'b1, 1'b0, minimum_reset());
    for (int cycles = 1; cycles <= 8; cycles++) begin
      header_time = -1.0;
      header_watch = 1'b1;
      @(negedge core_clk);
      core_flush = 1'b0;
      repeat (1000)
        if (header_time < 0.0)
          @(posedge core_clk);
      if (header_time < 0.0) begin
        fail("port 0 took no header in 1000 cycles after core_rst_n rose");
        finish_run();
      end
      core_flush = 1'b1;
      core_reset_after(header_time, cycles);
      expect_event(INT_HEADER_ERROR, header_time, $sformatf("core_rst_n %0d hclk cycles after a wrong header", cycles));
    end
    bad_header = -1;
    header_error_allowed = 1'b0;
    core_flush = 1'b0;

    run_pictures(1, 1'b1);
    final_checks();
  endtask

  // VERDICT
  task automatic finish_run();
    $display("test %s on %s: %0d pictures, %0d output beats, %0d core cycles", test_name, folder, pictures_done,
             beats_out, cycle);
    for (int bin = 0; bin < coverage_bins; bin++)
      if (coverage_hits[bin] == 0)
        fail($sformatf("%s %0d was never hit", coverage_name, bin));
    if (error_count == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors, the first: %s", error_count, first_error);
      $error("bench failed");
    end
    $finish;
  endtask

  // A run ends early once errors pile up or the clock passes its limit.
  initial begin
    longint limit;
    wait (load === 1'b1);
    limit = (64'(total) * 64'(picture_blocks) * 12 + 400000) * STEP_CYCLES;
    forever begin
      repeat (1000) @(posedge core_clk);
      if (error_count >= 50) begin
        $display("stopping after %0d errors", error_count);
        finish_run();
      end
      if (cycle > limit) begin
        fail($sformatf("watchdog: the run passed %0d core cycles", limit));
        finish_run();
      end
    end
  end

  // CASE AND PLUSARGS
  task automatic read_case();
    int expected_beats;
    int used;
    if (!$value$plusargs("case=%s", folder)) begin
      fail("no +case=DIR given");
      finish_run();
    end
    $readmemh({folder, "/config.hex"}, case_config);
    geometry = make_geometry(case_config[0], case_config[1], case_config[2], case_config[3]);
    pictures = case_config[4];

    // The filtered samples do not depend on the lag, so a run may schedule a case with another one.
    void'($value$plusargs("lag=%d", geometry.lag));
    if (!legal_size(geometry.width) || !legal_size(geometry.height) || geometry.ctu_log2 < 4 || geometry.ctu_log2 > 6 ||
        geometry.lag < 1 || geometry.lag > 3 || pictures < 1 || geometry.ctu_rows > MAX_CTU_ROWS ||
        geometry.ctu_cols > MAX_CTU_COLS) begin
      fail($sformatf("%s/config.hex holds no legal picture", folder));
      finish_run();
    end
    for (int n = 0; n < PORTS; n++) begin
      expected_beats = pictures * port_picture_beats(geometry, n);
      if (case_config[5 + n] != expected_beats)
        fail($sformatf("%s: port%0d.hex should hold %0d beats, config says %0d", folder, n, expected_beats,
                       case_config[5 + n]));
    end
    picture_blocks = geometry.cols * geometry.rows;
    if (case_config[13] != pictures * picture_blocks)
      fail($sformatf("%s: expected.hex should hold %0d blocks, config says %0d", folder, pictures * picture_blocks,
                     case_config[13]));

    // A run may replay only the first pictures of a case.
    if ($value$plusargs("pictures=%d", used)) begin
      if (used < 1 || used > pictures)
        fail($sformatf("+pictures=%0d, but %s holds %0d pictures", used, folder, pictures));
      else
        pictures = used;
    end
  endtask

  task automatic read_settings();
    string kept;
    case (test_name)
      "stress": begin
        gap_percent = 50;
        gap_max = 8;
        last_gap_percent = 50;
        stall_percent = 40;
        stall_max = 12;
        last_stall_percent = 60;
        last_stall_max = 30;
        delay_max = 20;
        enable_toggle = 1;
        config_noise = 1;
        repeat_count = 2;
      end
      "ahb":        repeat_count = 9;
      "core_reset": repeat_count = 2;
      "hreset":     repeat_count = 2;
      "reset_min":  repeat_count = 5;
      "start_near_reset": repeat_count = 49;
      "event_near_reset": repeat_count = 20;
      default: ;
    endcase
    void'($value$plusargs("repeat=%d", repeat_count));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("gap_max=%d", gap_max));
    void'($value$plusargs("last_gaps=%d", last_gap_percent));
    void'($value$plusargs("stalls=%d", stall_percent));
    void'($value$plusargs("stall_max=%d", stall_max));
    void'($value$plusargs("last_stalls=%d", last_stall_percent));
    void'($value$plusargs("last_stall_max=%d", last_stall_max));
    void'($value$plusargs("slow=%h", slow_mask));
    void'($value$plusargs("slow_max=%d", slow_max));
    void'($value$plusargs("delay_max=%d", delay_max));
    void'($value$plusargs("bad_header=%d", bad_header));
    void'($value$plusargs("config_noise=%d", config_noise));
    void'($value$plusargs("enable_toggle=%d", enable_toggle));
    void'($value$plusargs("rounds=%d", sweep_rounds));
    sweep_resets = test_name == "soft_reset_sweep" ? sweep_rounds * STEP_CYCLES : 0;
    void'($value$plusargs("sweep_skip=%d", sweep_skip));
    if ($value$plusargs("no_restart=%s", kept)) begin
      keep_on_pin_reset = kept == "pin";
      keep_on_soft_reset = kept == "soft";
      if (kept != "pin" && kept != "soft")
        fail($sformatf("+no_restart=%s names no reset, expected pin or soft", kept));
    end else if ($test$plusargs("no_restart")) begin
      keep_on_pin_reset = 1'b1;
      keep_on_soft_reset = 1'b1;
    end
    if (gap_max < 1)
      gap_max = 1;
    if (test_name == "ahb")
      bad_header = 1;
    header_error_allowed = bad_header >= 0;
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    host_random = random_seed(seed, 2);
    read_settings();
    read_case();
    total = test_name == "soft_reset_sweep" ? sweep_resets : pictures * repeat_count;
    load = 1'b1;
    case (test_name)
      "stream", "stress":   test_stream();
      "workload":           test_workload();
      "row_change":         test_row_change();
      "ahb":                test_ahb();
      "core_reset":         test_core_reset();
      "hreset":             test_hreset();
      "reset_min":          test_reset_min();
      "reset_mid_transfer": test_reset_mid_transfer();
      "soft_reset_sweep":   test_soft_reset_sweep();
      "start_near_reset":   test_start_near_reset();
      "event_near_reset":   test_event_near_reset();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
