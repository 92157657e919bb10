// Scoreboard of the output stream, the grant rules seen at the row ports and the row counters.
`timescale 1ns/1ps
module ilf_tb_stream_check
  import ilf_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         load,
  input  geometry_t    geometry,
  input  int           pictures,           // pictures in the case files
  input  int           restart,            // picture the row cores begin again with after a reset
  input  logic         window,             // a soft reset is under way
  input  logic         window_traffic,     // beats may move in the window until the soft reset lands
  input  int           starts,             // START writes that arm a picture, since the last core reset
  input  logic         enable,             // CTRL.enable as last written
  input  var realtime  enable_time,
  input  logic [7:0]   row_valid,
  input  logic [7:0]   row_ready,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic [23:0]  tuser,
  input  logic         tlast,
  input  logic         tvalid,
  input  logic         tready,
  input  logic [15:0]  progress [PORTS],
  output int           pictures_done,      // since the run began
  output int           done_since_reset,
  output int           started,            // pictures granted since the last core reset
  output logic         active,             // a picture is granted and not finished
  output realtime      active_time,
  output realtime      done_time,
  output int           granted,            // transfers granted in the running picture
  output int           beats_out,
  output logic         slot_ending,        // the next beats close a slot
  output int           held_events,        // last-row slots that completed CTUs ahead of row R-9
  output longint       cycle
);

  localparam int      PICK_MARGIN   = 16;   // core cycles before the previous grant
  localparam realtime ENABLE_MARGIN = 40.0; // ns from a CTRL write to the scheduler

  // EXPECTED BLOCKS
  logic [239:0] expected [MAX_BLOCKS];
  int           picture_blocks = 0;
  string        folder;

  initial begin
    wait (load === 1'b1);
    picture_blocks = geometry.cols * geometry.rows;
    if (picture_blocks * pictures > MAX_BLOCKS)
      fail($sformatf("expected output: %0d blocks exceed the bench's %0d", picture_blocks * pictures, MAX_BLOCKS));
    else begin
      void'($value$plusargs("case=%s", folder));
      $readmemh({folder, "/expected.hex"}, expected);
    end
  end

  // PORT POSITIONS
  int     port_picture [PORTS];
  int     port_row [PORTS];
  int     port_column [PORTS];
  int     port_beat [PORTS];
  int     port_beats [PORTS];
  longint header_taken [PORTS];          // cycle the pending header was accepted, or -1
  int     draining = -1;

  // SLOTS IN FLIGHT
  typedef struct {
    int picture;
    int row;
    int column;
  } slot_t;

  slot_t  slots [$];
  int     slot_position = 0;
  int     picture = -1;                  // picture being granted
  int     slots_done [MAX_CTU_ROWS];
  longint slot_done_cycle [MAX_CTU_ROWS][MAX_CTU_COLS];
  int     picture_slots_done = 0;
  int     picture_beats_out = 0;
  int     previous_port = -1;
  longint previous_cycle = 0;

  // ROW COUNTERS
  logic [15:0] count_now [PORTS];
  logic [15:0] count_before [PORTS];
  logic [15:0] held [PORTS];

  // STREAM AND RESET STATE
  logic         seen_reset = 1'b0;
  int           since_release = 0;
  logic         stalled = 1'b0;
  logic [312:0] stalled_payload;
  logic         in_window = 1'b0;
  logic         landed = 1'b0;             // the soft reset has reached the ports
  int           quiet_run = 0;
  int           quiet_longest = 0;
  int           reset_edges = 0;           // core_clk edges since core_rst_n fell

  initial begin
    pictures_done = 0;
    done_since_reset = 0;
    started = 0;
    active = 1'b0;
    active_time = 0.0;
    done_time = 0.0;
    granted = 0;
    beats_out = 0;
    slot_ending = 1'b0;
    held_events = 0;
    cycle = 0;
  end

  function automatic string where(int port);
    return $sformatf("cycle %0d port %0d picture %0d row %0d transfer %0d", cycle, port, port_picture[port],
                     port_row[port], port_column[port]);
  endfunction

  function automatic string stream_position();
    if (slots.size() == 0)
      return "no slot";
    return $sformatf("beat %0d of slot (%0d, %0d)", slot_position, slots[0].row, slots[0].column);
  endfunction

  task automatic clear_state();
    draining = -1;
    slots.delete();
    slot_position = 0;
    picture = -1;
    picture_slots_done = 0;
    picture_beats_out = 0;
    previous_port = -1;
    started = 0;
    done_since_reset = 0;
    active = 1'b0;
    granted = 0;
    stalled = 1'b0;
    for (int n = 0; n < PORTS; n++) begin
      port_picture[n] = restart;
      port_row[n] = n;
      port_column[n] = 0;
      port_beat[n] = 0;
      port_beats[n] = n < geometry.ctu_rows ? transfer_beats(geometry, n, 0) : 0;
      header_taken[n] = -1;
      count_now[n] = 16'd0;
      count_before[n] = 16'd0;
      held[n] = 16'd0;
    end
  endtask

  // GRANTS
  // A transfer counts as granted when its first block beat moves; the header may be taken earlier.
  task automatic grant(int port);
    int row;
    int column;
    int needed;
    row = port_row[port];
    column = port_column[port];
    if (draining >= 0)
      fail($sformatf("%s: granted while port %0d still drains its transfer", where(port), draining));
    if (port_picture[port] != picture) begin
      if (row != 0 || column != 0)
        fail($sformatf("%s: the first transfer granted in a picture must be row 0 transfer 0", where(port)));
      if (port_picture[port] != pictures_done)
        fail($sformatf("%s: granted before every slot of picture %0d was output", where(port), pictures_done));
      if (started >= starts)
        fail($sformatf("%s: picture started without an armed START", where(port)));
      picture = port_picture[port];
      for (int r = 0; r < geometry.ctu_rows; r++)
        slots_done[r] = 0;
      picture_slots_done = 0;
      picture_beats_out = 0;
      started++;
      active = 1'b1;
      active_time = $realtime;
      granted = 0;
      previous_port = -1;
    end
    if (!enable && $realtime - enable_time > ENABLE_MARGIN)
      fail($sformatf("%s: granted while CTRL.enable is clear", where(port)));

    // Lag rule against the slots of the row above that were output
    if (row > 0) begin
      needed = column + geometry.lag;
      if (needed > geometry.ctu_cols - 1)
        needed = geometry.ctu_cols - 1;
      if (slots_done[row - 1] <= needed)
        fail($sformatf("%s: granted before row %0d output slot %0d (lag %0d, %0d slots out, the stream is at %s)",
                       where(port), row - 1, needed, geometry.lag, slots_done[row - 1], stream_position()));
    end

    // Oldest row first, unless the draining port goes on with its next transfer
    if (previous_port >= 0 && previous_port != port) begin
      for (int other = 0; other < PORTS; other++) begin
        longint since;
        int     other_needed;
        if (other == port || port_picture[other] != picture || port_beat[other] != 1 || port_row[other] >= row)
          continue;
        since = header_taken[other];
        if (port_row[other] > 0) begin
          other_needed = port_column[other] + geometry.lag;
          if (other_needed > geometry.ctu_cols - 1)
            other_needed = geometry.ctu_cols - 1;
          if (slots_done[port_row[other] - 1] <= other_needed)
            continue;
          if (slot_done_cycle[port_row[other] - 1][other_needed] > since)
            since = slot_done_cycle[port_row[other] - 1][other_needed];
        end
        if (since >= 0 && since + PICK_MARGIN <= previous_cycle)
          fail($sformatf("%s: granted although row %0d on port %0d was eligible since cycle %0d", where(port),
                         port_row[other], other, since));
      end
    end

    slots.push_back('{picture: picture, row: row, column: column});
    granted++;
    draining = port;
    previous_port = port;
    previous_cycle = cycle;
  endtask

  task automatic accept(int port);
    if (port_beats[port] == 0) begin
      fail($sformatf("cycle %0d: port %0d accepted a beat it was never sent", cycle, port));
      return;
    end
    if (port_beat[port] == 0)
      header_taken[port] = cycle;
    else if (port_beat[port] == 1)
      grant(port);
    else if (draining != port)
      fail($sformatf("%s: block beat %0d accepted while port %0d drains", where(port), port_beat[port], draining));
    port_beat[port]++;
    if (port_beat[port] == port_beats[port]) begin
      if (draining == port)
        draining = -1;
      port_beat[port] = 0;
      header_taken[port] = -1;
      port_column[port]++;
      if (port_column[port] == geometry.ctu_cols) begin
        port_column[port] = 0;
        port_row[port] += PORTS;
        if (port_row[port] >= geometry.ctu_rows) begin
          port_row[port] = port;
          port_picture[port]++;
        end
      end
      port_beats[port] = transfer_beats(geometry, port_row[port], port_column[port]);
    end
  endtask

  task automatic check_ports();
    int waiting_ready;
    waiting_ready = 0;
    for (int n = 0; n < PORTS; n++)
      if (row_ready[n] && port_beat[n] >= 1)
        waiting_ready++;
    if (waiting_ready > 1)
      fail($sformatf("cycle %0d: %0d ports past their header have ready high (%b)", cycle, waiting_ready, row_ready));
    for (int n = 0; n < PORTS; n++)
      if (row_valid[n] && row_ready[n])
        accept(n);
  endtask

  // OUTPUT BEATS
  task automatic slot_done(slot_t slot);
    int increment;
    int core;
    int counted;
    if (slots_done[slot.row] != slot.column)
      fail($sformatf("cycle %0d: slot %0d of row %0d ended out of column order", cycle, slot.column, slot.row));
    slots_done[slot.row]++;
    slot_done_cycle[slot.row][slot.column] = cycle;
    picture_slots_done++;

    increment = slot_ctu_count(geometry, slot.column);
    if (slot.row >= 1)
      count_now[(slot.row - 1) % PORTS] += 16'(increment);
    if (slot.row == geometry.ctu_rows - 1) begin
      core = slot.row % PORTS;
      if (slot.row >= PORTS && slots_done[slot.row - PORTS + 1] < geometry.ctu_cols) begin
        held[core] += 16'(increment);
        if (increment > 0) begin
          counted = slots_done[slot.row - PORTS + 1] == 0 ? 0 : slots_done[slot.row - PORTS + 1] - 1;
          held_events++;
          $display("held count: cycle %0d picture %0d, slot %0d of row %0d ends while row %0d of core %0d %s",
                   cycle, slot.picture, slot.column, slot.row, slot.row - PORTS, core,
                   $sformatf("has %0d of %0d CTUs counted", counted, geometry.ctu_cols));
        end
      end else
        count_now[core] += 16'(increment);
    end
    if (geometry.ctu_rows > PORTS && slot.row == geometry.ctu_rows - PORTS && slots_done[slot.row] == geometry.ctu_cols) begin
      core = (geometry.ctu_rows - 1) % PORTS;
      count_now[core] += held[core];
      held[core] = 16'd0;
    end

    if (picture_slots_done == geometry.ctu_cols * geometry.ctu_rows) begin
      if (picture_beats_out != picture_blocks)
        fail($sformatf("cycle %0d: picture %0d output %0d beats for %0d blocks", cycle, slot.picture,
                       picture_beats_out, picture_blocks));
      pictures_done++;
      done_since_reset++;
      active = 1'b0;
      done_time = $realtime;
      picture = -1;
    end
  endtask

  task automatic output_beat();
    slot_t        slot;
    int           first_col;
    int           first_row;
    int           width;
    int           height;
    int           bx;
    int           by;
    logic [239:0] want;
    beats_out++;
    if (slots.size() == 0) begin
      fail($sformatf("cycle %0d: output beat (bx %0d, by %0d) with no granted slot", cycle, tuser[9:0], tuser[20:10]));
      return;
    end
    slot = slots[0];
    first_col = slot_first_col(geometry, slot.column);
    first_row = slot_first_row(geometry, slot.row);
    width = slot_last_col(geometry, slot.column) - first_col + 1;
    height = slot_last_row(geometry, slot.row) - first_row + 1;
    bx = first_col + slot_position % width;
    by = first_row + slot_position / width;
    picture_beats_out++;

    if (tuser[9:0] != 10'(bx) || tuser[20:10] != 11'(by))
      fail($sformatf("cycle %0d: picture %0d slot (%0d, %0d) beat %0d has bx %0d by %0d, expected bx %0d by %0d", cycle,
                     slot.picture, slot.row, slot.column, slot_position, tuser[9:0], tuser[20:10], bx, by));
    if (tuser[21] != (bx == 0 && by == 0))
      fail($sformatf("cycle %0d: block (%0d, %0d) has picture start %b", cycle, bx, by, tuser[21]));
    if (tuser[23:22] != 2'b00 || tdata[255:240] != 16'd0)
      fail($sformatf("cycle %0d: block (%0d, %0d) has nonzero pad bits", cycle, bx, by));
    if (tkeep != TKEEP_VALUE)
      fail($sformatf("cycle %0d: block (%0d, %0d) has tkeep %h", cycle, bx, by, tkeep));
    if (tlast != (slot_position == width * height - 1))
      fail($sformatf("cycle %0d: block (%0d, %0d) beat %0d of %0d in slot (%0d, %0d) has tlast %b", cycle, bx, by,
                     slot_position, width * height, slot.row, slot.column, tlast));

    want = expected[(slot.picture % pictures) * picture_blocks + by * geometry.cols + bx];
    if (tdata[239:0] !== want) begin
      int sample;
      sample = 0;
      while (sample < 23 && tdata[10 * sample +: 10] === want[10 * sample +: 10])
        sample++;
      fail($sformatf("cycle %0d: picture %0d block (%0d, %0d) sample %0d is %0d, expected %0d", cycle, slot.picture, bx,
                     by, sample, tdata[10 * sample +: 10], want[10 * sample +: 10]));
    end

    slot_position++;
    if (slot_position == width * height) begin
      slot_position = 0;
      void'(slots.pop_front());
      slot_done(slot);
    end
  endtask

  task automatic check_output();
    if (stalled) begin
      if (!tvalid)
        fail($sformatf("cycle %0d: m_axis_tvalid fell before its beat was accepted", cycle));
      else if ({tdata, tkeep, tuser, tlast} !== stalled_payload)
        fail($sformatf("cycle %0d: the stream payload changed while the beat waited for ready", cycle));
    end
    stalled = tvalid && !tready;
    stalled_payload = {tdata, tkeep, tuser, tlast};
    if (tvalid && tready)
      output_beat();
  endtask

  // ROW COUNTERS
  // The register shows the count one cycle after the accepting edge, so this edge sees the count of two edges ago.
  task automatic check_progress(bit compare = 1'b1);
    for (int n = 0; n < PORTS; n++) begin
      if (compare && progress[n] !== count_before[n])
        fail($sformatf("cycle %0d: ref_progress%0d is %0d, expected %0d", cycle, n, progress[n], count_before[n]));
      count_before[n] = count_now[n];
    end
  endtask

  function automatic bit near_slot_end();
    int size;
    if (slots.size() == 0)
      return 1'b0;
    size = (slot_last_col(geometry, slots[0].column) - slot_first_col(geometry, slots[0].column) + 1) *
           (slot_last_row(geometry, slots[0].row) - slot_first_row(geometry, slots[0].row) + 1);
    return slot_position >= size - 3;
  endfunction

  // EVERY CORE CYCLE
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n && reset_edges < 1000)
      reset_edges++;
    else if (rst_n)
      reset_edges = 0;
    if (load) begin
      if (!rst_n) begin
        // The core domain takes the reset one edge after the pin, so a handshake at that first edge is still judged.
        if (seen_reset && reset_edges == 1) begin
          if ((row_valid & row_ready) != 8'd0 || (tvalid && tready))
            $display("first edge of core reset: cycle %0d, row-port beats %b, output beat %b", cycle,
                     row_valid & row_ready, tvalid && tready);
          check_progress();
          check_ports();
          check_output();
        end else if (seen_reset) begin
          if (row_ready != 8'd0)
            fail($sformatf("cycle %0d: row_ready %b at edge %0d after core_rst_n fell", cycle, row_ready, reset_edges));
          if (tvalid)
            fail($sformatf("cycle %0d: m_axis_tvalid high at edge %0d after core_rst_n fell", cycle, reset_edges));
        end
        seen_reset = 1'b1;
        since_release = 0;
        clear_state();
      end else if (!seen_reset)
        ;
      else if (window) begin
        if (!in_window) begin
          quiet_run = 0;
          quiet_longest = 0;
          landed = 1'b0;
          in_window = 1'b1;
        end

        // With traffic in the window every beat is judged as usual until the reset lands, which shows as 16 quiet
        // cycles or as a waiting beat taken back. The counters clear inside a quiet stretch, so they are compared only
        // where the edge before was not quiet.
        if (window_traffic && !landed && stalled && !tvalid) begin
          landed = 1'b1;
          stalled = 1'b0;
        end
        if (window_traffic && !landed) begin
          check_progress(quiet_run == 0);
          check_ports();
          check_output();
          slot_ending <= near_slot_end();
        end else if (window_traffic && ((row_valid & row_ready) != 8'd0 || (tvalid && tready)))
          fail($sformatf({"cycle %0d: accepted after the soft reset reached the ports ",
                          "(row-port beats %b, output beat %b)"}, cycle, row_valid & row_ready, tvalid && tready));
        else if (!window_traffic && tvalid && tready)
          fail($sformatf("cycle %0d: output beat accepted during the soft reset", cycle));
        quiet_run = row_ready == 8'd0 && !tvalid ? quiet_run + 1 : 0;
        if (quiet_run > quiet_longest)
          quiet_longest = quiet_run;
        if (quiet_run >= 16)
          landed = 1'b1;
      end else begin
        if (in_window) begin
          if (quiet_longest < 16)
            fail($sformatf("cycle %0d: after SOFT_RESET the ports were quiet for %0d cycles, expected 16 or more",
                           cycle, quiet_longest));
          in_window = 1'b0;
          quiet_run = 0;
          clear_state();
        end
        if (since_release < 1000)
          since_release++;
        // Ports stay closed until two cycles after the synchronized release, so four edges.
        if (since_release <= 4 && (row_ready != 8'd0 || tvalid))
          fail($sformatf("cycle %0d: edge %0d after core_rst_n rose has row_ready %b and m_axis_tvalid %b", cycle,
                         since_release, row_ready, tvalid));
        check_progress();
        check_ports();
        check_output();
        slot_ending <= near_slot_end();
      end
    end
  end

endmodule
