// Latency bench: last row-port beat to the scheduler's count, and line-store read to the horizontal filter input.
`timescale 1ns/1ps

module latency_tb;

  // CLOCKS AND RESETS
  localparam realtime CORE_PERIOD = 0.952;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam int LAST_BEAT_LIMIT = 4;
  localparam int READ_LIMIT = 6;
  localparam int MAX_BEATS = 16384;
  localparam int TAG_BITS = 67;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #0.3;
    forever #(HCLK_PERIOD / 2.0) hclk = !hclk;
  end

  // Rising edges of core_clk so far. Processes read it only at falling edges.
  longint cycle = 0;

  always @(posedge core_clk) cycle++;

  // PORTS
  logic         row_valid [8];
  logic [271:0] row_data [8];
  logic         row_ready [8];
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic [23:0]  m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  logic [15:0]  ref_progress [8];
  logic         hsel = 1'b0;
  logic [11:0]  haddr = 12'd0;
  logic [1:0]   htrans = 2'b00;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'd2;
  logic [31:0]  hwdata = 32'd0;
  logic         hready;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic [15:0]  scan_out;

  assign hready = hreadyout;

  ilf dut (
    .core_clk     (core_clk),
    .hclk         (hclk),
    .core_rst_n   (core_rst_n),
    .hresetn      (hresetn),
    .row0_valid   (row_valid[0]),
    .row0_data    (row_data[0]),
    .row0_ready   (row_ready[0]),
    .row1_valid   (row_valid[1]),
    .row1_data    (row_data[1]),
    .row1_ready   (row_ready[1]),
    .row2_valid   (row_valid[2]),
    .row2_data    (row_data[2]),
    .row2_ready   (row_ready[2]),
    .row3_valid   (row_valid[3]),
    .row3_data    (row_data[3]),
    .row3_ready   (row_ready[3]),
    .row4_valid   (row_valid[4]),
    .row4_data    (row_data[4]),
    .row4_ready   (row_ready[4]),
    .row5_valid   (row_valid[5]),
    .row5_data    (row_data[5]),
    .row5_ready   (row_ready[5]),
    .row6_valid   (row_valid[6]),
    .row6_data    (row_data[6]),
    .row6_ready   (row_ready[6]),
    .row7_valid   (row_valid[7]),
    .row7_data    (row_data[7]),
    .row7_ready   (row_ready[7]),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tuser (m_axis_tuser),
    .m_axis_tlast (m_axis_tlast),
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
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hwdata       (hwdata),
    .hready       (hready),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .hrdata       (hrdata),
    .irq          (irq),
    .scan_in      (16'd0),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_out     (scan_out)
  );

  // LANES
  // The level's define sets LANES in the design, and the bench takes it the same way.
`ifdef ILF_LANES
  localparam int LANES = `ILF_LANES;
`else
  localparam int LANES = 16;
`endif
  localparam int PHASES = 16 / LANES;           // core cycles a step
  localparam int LAST_PHASE = PHASES - 1;
  localparam int READ_STAGE = PHASES == 1 ? 1 : PHASES == 2 ? 3 : 4;  // stage beside read_address_q

  if (LANES != 16 && LANES != 8 && LANES != 4) begin : g_lanes_unknown
    $fatal(1, "latency bench: LANES = %0d has no read path here, only 4, 8 and 16", LANES);
  end

  // PROBES
  // Registers inside the design, by their RTL names. A netlist keeps the names on its flops,
  // and the generated include reads them there.
  logic [8:0]          probe_received [8];
  logic [7:0]          probe_slot_row;
  logic [7:0]          probe_slot_col;
  logic                probe_slot_start;           // first slot of a picture, so that its load shows
  logic                probe_read_valid;
  logic [7:0]          probe_read_address;
  logic [1:0]          probe_read_group;
  logic [TAG_BITS-1:0] probe_read_tag;             // tag of the stage beside read_address_q
  logic [239:0]        probe_above;
  logic [1:0]          probe_phase;                // 0 at 16 lanes
  logic                probe_run;                  // sequencer and skid head, 16 lanes only
  logic [1:0]          probe_skid_count;
  logic                probe_skid_header;
  wire                 probe_step_clk;
  bit                  received_present;

`ifdef NETLIST
  `include "latency_probes.svh"
`else
  assign received_present = 1'b1;
  for (genvar n = 0; n < 8; n++) begin : g_received
    assign probe_received[n] = dut.u_scheduler.received[n];
  end
  assign probe_slot_row = dut.u_scheduler.slot_row;
  assign probe_slot_col = dut.u_scheduler.slot_col;
  assign probe_slot_start = dut.u_scheduler.slot_picture_start;
  assign probe_read_tag = dut.u_deblock_v.tag_q[READ_STAGE];
  assign probe_above = dut.u_deblock_h.above_q;
  assign probe_step_clk = dut.u_deblock_h.u_clock_gate.gated_clk;
  assign probe_read_valid = dut.u_line_store.read_valid_q;
  assign probe_read_address = dut.u_line_store.read_address_q;
  assign probe_read_group = dut.u_line_store.read_group_q;

  if (PHASES == 1) begin : g_one_phase
    assign probe_phase = 2'd0;
    assign probe_run = dut.u_deblock_v.run_q;
    assign probe_skid_count = dut.u_deblock_v.skid_count_q;
    assign probe_skid_header = dut.u_deblock_v.skid_q[0].header;
  end else begin : g_phases
    assign probe_phase = dut.u_deblock_v.g_phases.phase_q;
    assign probe_run = 1'b0;
    assign probe_skid_count = 2'd0;
    assign probe_skid_header = 1'b0;
  end

  logic [31:0] luma_bank [20];
  logic [31:0] chroma_bank [10];
  logic [7:0]  bank_address;

  for (genvar i = 0; i < 20; i++) begin : g_luma
    assign luma_bank[i] = dut.u_line_store.g_luma[i].u_ram.u_macro.memory[bank_address];
  end

  for (genvar i = 0; i < 10; i++) begin : g_chroma
    assign chroma_bank[i] = dut.u_line_store.g_chroma[i].u_ram.u_macro.memory[bank_address];
  end
`endif

  // Words the banks hold at an address, in the order the line store joins them
  task automatic stored_words(input logic [7:0] address, input logic [1:0] group, output logic [159:0] luma,
                              output logic [79:0] chroma);
    logic [159:0] pair;
    bank_address = address;
    #0;
    for (int bank = 0; bank < 5; bank++) begin
      luma[32 * bank +: 32] = luma_bank[5 * group + bank];
      pair[32 * bank +: 32] = chroma_bank[5 * group[1] + bank];
    end
    chroma = group[0] ? {pair[159:120], pair[79:40]} : {pair[119:80], pair[39:0]};
  endtask

  // ERRORS
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("LATENCY error at %0.3f ns: %s", $realtime, message);
  endfunction

  // RANDOM STALLS
  logic [63:0] random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return int'(random_state[62:32] % 31'(limit));
  endfunction

  // CASE
  string       folder = "tests/cases/s64_small";
  logic [31:0] case_config [16];
  int          width;
  int          height;
  int          ctu_log2;
  int          per_ctu;
  int          ctu_cols;
  int          ctu_rows;
  int          pictures;
  int          blocks_expected;
  logic        go = 1'b0;

  function automatic int block_rows(int row);
    int left;
    left = height / 4 - per_ctu * row;
    return left < per_ctu ? left : per_ctu;
  endfunction

  function automatic int window_columns(int column);
    int first;
    int last;
    first = column == 0 ? 0 : per_ctu * column - 1;
    last = column == ctu_cols - 1 ? width / 4 - 1 : per_ctu * column + per_ctu - 2;
    return last - first + 1;
  endfunction

  // QUIET STREAM
  // Headers of odd columns wait until the pipeline has drained, so that some slots find the
  // sequencer waiting, which is the case the descriptor count is taken on.
  localparam int QUIET_CYCLES = 64;

  int quiet_cycles = 0;

  always @(negedge core_clk)
    quiet_cycles = m_axis_tvalid === 1'b1 ? 0 : quiet_cycles + 1;

  // ROW CORES
  // Each core replays its port file. The handshake is decided at the falling edge and the next beat
  // is driven just after the rising edge, so RTL and netlist see the same order of events.
  longint last_accepts [8][$];
  int     beats_sent [8];

  for (genvar n = 0; n < 8; n++) begin : g_core
    logic [271:0] beats [MAX_BEATS];
    bit           is_last [MAX_BEATS];
    bit           waits_quiet [MAX_BEATS];       // header of an odd column, held until the stream is quiet
    int           count;

    initial begin
      row_valid[n] = 1'b0;
      row_data[n] = '0;
      beats_sent[n] = 0;
      wait (go);
      count = case_config[5 + n];
      if (count > MAX_BEATS)
        fail($sformatf("port %0d has %0d beats, more than the bench holds", n, count));
      if (count > 0 && count <= MAX_BEATS) begin
        int index;
        $readmemh($sformatf("%s/port%0d.hex", folder, n), beats);
        index = 0;
        for (int picture = 0; picture < pictures; picture++)
          for (int row = n; row < ctu_rows; row += 8)
            for (int column = 0; column < ctu_cols; column++) begin
              if (index < count)
                waits_quiet[index] = column % 2 == 1;
              index += 1 + window_columns(column) * block_rows(row);
              if (index <= count)
                is_last[index - 1] = 1'b1;
            end
        if (index != count)
          fail($sformatf("port %0d file has %0d beats, the geometry gives %0d", n, count, index));

        @(posedge core_clk);
        #0.1;
        row_valid[n] = 1'b1;
        row_data[n] = beats[0];
        while (beats_sent[n] < count) begin
          @(negedge core_clk);
          if (row_valid[n] && row_ready[n] === 1'b1) begin
            if (is_last[beats_sent[n]])
              last_accepts[n].push_back(cycle + 1);
            beats_sent[n]++;
            @(posedge core_clk);
            #0.1;
            row_valid[n] = 1'b0;
            if (beats_sent[n] < count && waits_quiet[beats_sent[n]]) begin
              wait (quiet_cycles >= QUIET_CYCLES);
              @(posedge core_clk);
              #0.1;
            end
            row_valid[n] = beats_sent[n] < count;
            if (beats_sent[n] < count)
              row_data[n] = beats[beats_sent[n]];
          end
        end
      end
    end
  end

  // OUTPUT STREAM
  // The last beat of every slot waits one to eight cycles for tready, and up to sixteen cycles of
  // stall follow it, so last beats at the row ports land while the pipeline stands.
  int   beats_out = 0;
  int   stall_left = 0;
  logic stall_after = 1'b0;
  logic last_held = 1'b0;

  always @(negedge core_clk) begin
    logic ready_next;
    if (stall_left > 0) begin
      stall_left--;
      ready_next = 1'b0;
    end else if (stall_after) begin
      stall_after = 1'b0;
      stall_left = random_below(17);
      ready_next = stall_left == 0;
      if (stall_left > 0)
        stall_left--;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1 && !last_held) begin
      last_held = 1'b1;
      stall_left = random_below(8);
      ready_next = 1'b0;
    end else
      ready_next = 1'b1;

    m_axis_tready = ready_next;
    if (m_axis_tvalid === 1'b1 && ready_next) begin
      beats_out++;
      if (m_axis_tlast === 1'b1) begin
        stall_after = 1'b1;
        last_held = 1'b0;
      end
    end
  end

  // LAST BEAT TO RECEIVED
  int         last_beat_max = 0;
  int         last_beat_min = 1000;
  int         last_beat_count = 0;
  logic [8:0] received_before [8];

  always @(negedge core_clk)
    if (go && received_present)
      for (int n = 0; n < 8; n++) begin
        if (probe_received[n] === received_before[n] + 9'd1) begin
          if (last_accepts[n].size() == 0)
            fail($sformatf("received[%0d] rose to %0d with no last beat pending", n, probe_received[n]));
          else begin
            longint accepted;
            int cycles;
            accepted = last_accepts[n].pop_front();
            cycles = int'(cycle - accepted);
            last_beat_count++;
            if (cycles > last_beat_max)
              last_beat_max = cycles;
            if (cycles < last_beat_min)
              last_beat_min = cycles;
            if (cycles > LAST_BEAT_LIMIT)
              fail($sformatf("port %0d: last beat at edge %0d reached received at edge %0d", n, accepted, cycle));
          end
        end
        if (last_accepts[n].size() > 0 && cycle - last_accepts[n][0] > 16) begin
          fail($sformatf("port %0d: last beat accepted at edge %0d never reached received", n, last_accepts[n][0]));
          void'(last_accepts[n].pop_front());
        end
        received_before[n] = probe_received[n];
      end

  // STEPS AND STALLS
  // Read latencies count core_clk edges less the stall edges, at which the phase counter waited in
  // its last phase and no step was taken. At 16 lanes every edge is in the last phase, so a stall
  // edge is one with pipe_enable low.
  int          step_edges = 0;
  int          step_seen = 0;
  longint      active = 0;                       // edges that were not stall edges
  logic [1:0]  phase_before = 'x;
  bit          phase_reported = 1'b0;

  always @(posedge probe_step_clk) step_edges++;

  // LINE-STORE READS
  // A read is taken at the step edge that loads read_address_q, and is found at above_q by its data.
  // At 16 lanes it was issued one step earlier, when its step entered stage 0, and a header read
  // when the sequencer was first free with the header at the head of the skid buffer. That is the
  // edge that takes the header into the skid buffer when the sequencer is waiting for it. At 8 and
  // 4 lanes the edge that loads read_address_q issues every read. A read whose data above_q
  // already holds cannot be timed, and is counted as skipped.
  //
  // Every timed read is also counted from the edge at which the scheduler loaded its slot's
  // descriptor, found by the slot fields of the read's tag. The requirement's budget runs from
  // there, and the longest of these is judged against the same limit.
  typedef struct {
    longint       issue;                         // active edges at the issue
    longint       issue_cycle;
    int           step;                          // step edges at the load of read_address_q
    logic [7:0]   address;
    logic [1:0]   group;
    logic [159:0] luma;
    logic [79:0]  chroma;
    bit           header;
    longint       descriptor_cycle;
    longint       descriptor_issue;              // active edges at the load of the slot's descriptor
    int           slot_row;
    int           slot_col;
    int           column;                        // j of the issuing step
  } read_t;

  typedef struct {
    int count;
    int least;
    int longest;
  } span_t;

  read_t       reads [$];
  longint      descriptor_loaded [bit [15:0]];
  longint      descriptor_active [bit [15:0]];
  logic [16:0] descriptor_before = 'x;
  longint      step_active_before = 0;
  longint      step_cycle_before = 0;
  bit          waiting_before = 1'b0;
  longint      wait_start = -1;
  longint      wait_start_cycle = 0;
  span_t       block_reads = '{0, 1000, 0};
  span_t       header_reads = '{0, 1000, 0};
  int          read_raw_max = 0;
  int          read_skipped = 0;
  int          descriptor_min = 1000;
  int          descriptor_count = 0;
  span_t       scheduler_reads = '{0, 1000, 0};
  int          scheduler_raw_max = 0;
  string       scheduler_longest = "none";

  function automatic void add_span(ref span_t span, input int cycles);
    span.count++;
    if (cycles < span.least)
      span.least = cycles;
    if (cycles > span.longest)
      span.longest = cycles;
  endfunction

  always @(negedge core_clk) begin
    bit step;
    bit waiting;
    step = step_edges != step_seen;
    step_seen = step_edges;

    if (go) begin
      if ($isunknown(probe_phase) && !phase_reported) begin
        phase_reported = 1'b1;
        fail("the phase counter is unknown");
      end
      if (step && phase_before !== 2'(LAST_PHASE))
        fail($sformatf("a step was taken in phase %0d", phase_before));
      if (step || phase_before !== 2'(LAST_PHASE))
        active++;

      // The descriptor of the first slot after the reset loads the reset value of the row and
      // column again, and only the picture-start flag shows that load.
      if ({probe_slot_start, probe_slot_row, probe_slot_col} !== descriptor_before) begin
        descriptor_before = {probe_slot_start, probe_slot_row, probe_slot_col};
        descriptor_loaded[descriptor_before[15:0]] = cycle;
        descriptor_active[descriptor_before[15:0]] = active;
      end

      if (PHASES == 1) begin
        waiting = probe_run === 1'b0 && probe_skid_count !== 2'd0 && probe_skid_header === 1'b1;
        if (waiting && !waiting_before) begin
          wait_start = active;
          wait_start_cycle = cycle;
        end
        waiting_before = waiting;
      end

      if (step && reads.size() > 0 && step_edges > reads[0].step) begin
        logic [159:0] luma_now;
        logic [79:0]  chroma_now;
        stored_words(reads[0].address, reads[0].group, luma_now, chroma_now);
        if (probe_above === {reads[0].chroma, reads[0].luma} || probe_above === {chroma_now, luma_now}) begin
          int cycles;
          cycles = int'(active - reads[0].issue);
          if (reads[0].header)
            add_span(header_reads, cycles);
          else
            add_span(block_reads, cycles);
          if (int'(cycle - reads[0].issue_cycle) > read_raw_max)
            read_raw_max = int'(cycle - reads[0].issue_cycle);
          if (cycles > READ_LIMIT)
            fail($sformatf("%s read of address %0d group %0d took %0d cycles", reads[0].header ? "header" : "block",
                           reads[0].address, reads[0].group, cycles));
          if (reads[0].header && reads[0].descriptor_cycle >= 0) begin
            descriptor_count++;
            if (int'(cycle - reads[0].descriptor_cycle) < descriptor_min)
              descriptor_min = int'(cycle - reads[0].descriptor_cycle);
          end
          if (reads[0].descriptor_cycle >= 0) begin
            if (int'(active - reads[0].descriptor_issue) > scheduler_reads.longest)
              scheduler_longest = $sformatf("%s read of slot (%0d, %0d), step column %0d, address %0d",
                                            reads[0].header ? "header" : "block", reads[0].slot_row, reads[0].slot_col,
                                            reads[0].column, reads[0].address);
            add_span(scheduler_reads, int'(active - reads[0].descriptor_issue));
            if (int'(cycle - reads[0].descriptor_cycle) > scheduler_raw_max)
              scheduler_raw_max = int'(cycle - reads[0].descriptor_cycle);
          end
          void'(reads.pop_front());
        end else if (step_edges - reads[0].step > 16) begin
          fail($sformatf("%s read of address %0d group %0d never reached above_q", reads[0].header ? "header" : "block",
                         reads[0].address, reads[0].group));
          void'(reads.pop_front());
        end
      end

      if (step && probe_read_valid === 1'b1) begin
        read_t read;
        read.step = step_edges;
        read.address = probe_read_address;
        read.group = probe_read_group;
        read.header = probe_read_tag[1];
        read.issue = PHASES == 1 ? step_active_before : active;
        read.issue_cycle = PHASES == 1 ? step_cycle_before : cycle;
        if (read.header && PHASES == 1) begin
          if (wait_start < 0)
            fail($sformatf("header read of address %0d found no waiting header", read.address));
          read.issue = wait_start;
          read.issue_cycle = wait_start_cycle;
          wait_start = -1;
        end
        read.descriptor_cycle = -1;
        read.descriptor_issue = -1;
        read.slot_row = probe_read_tag[58:51];
        read.slot_col = probe_read_tag[66:59];
        read.column = probe_read_tag[22:18];
        if (descriptor_loaded.exists({probe_read_tag[58:51], probe_read_tag[66:59]})) begin
          read.descriptor_cycle = descriptor_loaded[{probe_read_tag[58:51], probe_read_tag[66:59]}];
          read.descriptor_issue = descriptor_active[{probe_read_tag[58:51], probe_read_tag[66:59]}];
        end else
          fail($sformatf("%s read of slot (%0d, %0d) found no load of its descriptor", read.header ? "header" : "block",
                         probe_read_tag[58:51], probe_read_tag[66:59]));
        stored_words(read.address, read.group, read.luma, read.chroma);
        if ($isunknown({read.luma, read.chroma}) || probe_above === {read.chroma, read.luma})
          read_skipped++;
        else
          reads.push_back(read);
      end

      if (step) begin
        step_active_before = active;
        step_cycle_before = cycle;
      end
    end
    phase_before = probe_phase;
  end

  // AHB-LITE MASTER
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    @(posedge hclk);
    hsel <= 1'b1;
    htrans <= 2'b10;
    hwrite <= write;
    haddr <= address;
    @(posedge hclk);
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    hwdata <= data;
    do
      @(negedge hclk);
    while (hreadyout !== 1'b1);
    read_data = hrdata;
    if (hresp !== 1'b0)
      fail($sformatf("AHB %s of %h took an error", write ? "write" : "read", address));
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused);
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("case=%s", folder));
    $readmemh({folder, "/config.hex"}, case_config);
    width = case_config[0];
    height = case_config[1];
    ctu_log2 = case_config[2];
    pictures = case_config[4];
    blocks_expected = case_config[13];
    per_ctu = (1 << ctu_log2) / 4;
    ctu_cols = (width + (1 << ctu_log2) - 1) >> ctu_log2;
    ctu_rows = (height + (1 << ctu_log2) - 1) >> ctu_log2;

    repeat (24) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    repeat (4) @(posedge hclk);

    ahb_write(12'h010, width);
    ahb_write(12'h014, height);
    ahb_write(12'h018, ctu_log2);
    ahb_write(12'h01C, case_config[3]);
    ahb_write(12'h004, 32'd1);
    go = 1'b1;

    // A START is dropped while another is armed, so each waits for the one before to be taken.
    for (int picture = 0; picture < pictures; picture++) begin
      logic [31:0] status;
      do
        ahb_transfer(1'b0, 12'h020, 32'd0, status);
      while (status[1] !== 1'b0);
      ahb_write(12'h008, 32'd1);
    end

    wait (beats_out >= blocks_expected);
    repeat (32) @(posedge core_clk);
    @(negedge core_clk);
    finish_run();
  end

  initial begin
    #200us;
    fail($sformatf("watchdog: %0d of %0d blocks out", beats_out, blocks_expected));
    finish_run();
  end

  // READ FROM THE SCHEDULER
  // The figure is over the limit at every level, a known miss of the requirement. make passes the key of
  // the level's row in signoff/pending and +pending_listed when the row is there. A miss passes only
  // as a listed one, and a listed row fails once the figure is within the limit.
  task automatic judge_scheduler_reads();
    string key;
    string figure;
    key = "";
    void'($value$plusargs("pending_key=%s", key));
    figure = $sformatf("line-store read from the scheduler's descriptor, longest %0d cycles of %0d reads against %0d",
                       scheduler_reads.longest, scheduler_reads.count, READ_LIMIT);
    if (scheduler_reads.count == 0)
      fail("no read was timed from the scheduler's descriptor");
    else if (scheduler_reads.longest > READ_LIMIT && $test$plusargs("pending_listed"))
      $display("LATENCY %s: listed miss (signoff/pending: %s)", figure, key);
    else if (scheduler_reads.longest > READ_LIMIT)
      fail($sformatf("%s: a miss, and signoff/pending has no row %s", figure, key == "" ? "for it" : key));
    else if ($test$plusargs("pending_listed"))
      fail($sformatf("%s: within the limit, so the row %s must leave signoff/pending", figure, key));
    else
      $display("LATENCY %s: met", figure);
  endtask

  task automatic finish_run();
    $display("FIGURE last_beat_to_received_cycles %0d", last_beat_max);
    $display("FIGURE last_beat_to_received_least_cycles %0d", last_beat_count > 0 ? last_beat_min : -1);
    $display("FIGURE line_store_read_cycles %0d", block_reads.longest);
    $display("FIGURE line_store_read_least_cycles %0d", block_reads.count > 0 ? block_reads.least : -1);
    $display("FIGURE header_read_cycles %0d", header_reads.longest);
    $display("FIGURE header_read_least_cycles %0d", header_reads.count > 0 ? header_reads.least : -1);
    $display("FIGURE descriptor_to_above_cycles %0d", descriptor_count > 0 ? descriptor_min : -1);
    $display("FIGURE line_store_read_from_scheduler_cycles %0d", scheduler_reads.longest);
    $display("FIGURE line_store_read_from_scheduler_least_cycles %0d",
             scheduler_reads.count > 0 ? scheduler_reads.least : -1);
    $display("LATENCY lanes %0d, phases %0d", LANES, PHASES);
    $display("LATENCY last beats %0d, block reads %0d, header reads %0d (%0d skipped as unknown or already in above_q)",
             last_beat_count, block_reads.count, header_reads.count, read_skipped);
    $display("LATENCY longest read with stalls %0d cycles, %0d from the scheduler", read_raw_max, scheduler_raw_max);
    $display("LATENCY longest read from the scheduler: %s", scheduler_longest);
    if (!received_present)
      fail("u_scheduler.received is not in the netlist, so the last-beat path has no end point");
    if (received_present && last_beat_count == 0)
      fail("no last beat reached received");
    if (block_reads.count == 0)
      fail("no block read reached above_q");
    if (header_reads.count == 0)
      fail("no header read reached above_q");
    judge_scheduler_reads();
    for (int n = 0; n < 8; n++)
      if (last_accepts[n].size() != 0)
        fail($sformatf("port %0d: %0d last beats never reached received", n, last_accepts[n].size()));
    if (beats_out != blocks_expected)
      fail($sformatf("%0d blocks out, the case has %0d", beats_out, blocks_expected));
    if (error_count == 0)
      $display("LATENCY PASS");
    else begin
      $display("LATENCY FAIL: %0d errors", error_count);
      $error("latency bench failed");
    end
    $finish;
  endtask

endmodule
