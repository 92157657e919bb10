// Row core model that replays one port's beats of a case.
`timescale 1ns/1ps
module ilf_tb_row_core
  import ilf_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,             // row core cleared by software, valid low
  input  logic         keep_transfer,     // a reset or a clear leaves the open transfer in place
  input  int           port,
  input  logic         load,
  input  geometry_t    geometry,
  input  int           pictures,          // pictures in the case files
  input  int           total,             // pictures to send, replaying the files
  input  int           restart,           // picture to begin again after a reset
  input  logic         hold,              // offer no new beat
  input  logic         park,              // offer no header of the last transfer of park_row
  input  int           park_row,
  input  int           gap_percent,
  input  int           gap_max,
  input  int           last_gap_percent,  // extra gap before the last beat of a transfer
  input  int           delay_max,         // idle cycles before a header, at most
  input  int           bad_header,        // transfer whose header is corrupted, or -1
  input  int           seed,
  output logic         valid,
  output logic [271:0] data,
  input  logic         ready
);

  // CASE BEATS
  logic [271:0] beats [MAX_PORT_BEATS];
  int           picture_beats = 0;
  string        folder;

  initial begin
    wait (load === 1'b1);
    picture_beats = port_picture_beats(geometry, port);
    if (picture_beats * pictures > MAX_PORT_BEATS)
      fail($sformatf("port %0d: %0d beats exceed the bench's %0d", port, picture_beats * pictures, MAX_PORT_BEATS));
    else if (picture_beats > 0) begin
      void'($value$plusargs("case=%s", folder));
      $readmemh($sformatf("%s/port%0d.hex", folder, port), beats);
    end
  end

  // POSITION
  int          picture = 0;
  int          row = 0;
  int          column = 0;
  int          beat = 0;
  int          beats_in_transfer = 0;
  int          offset = 0;
  int          idle = 0;
  int          transfer_count = 0;
  logic [63:0] random_state;
  logic        seeded = 1'b0;

  // With +header_wait=N every header after the first is offered exactly N cycles after the last block beat, in place
  // of the random delay.
  int          header_wait = -1;

  initial void'($value$plusargs("header_wait=%d", header_wait));

  initial valid = 1'b0;

  function automatic logic [271:0] current_beat();
    logic [271:0] word;
    word = beats[(picture % pictures) * picture_beats + offset];
    if (beat == 0) begin
      if (word[7:0] != 8'(column) || word[15:8] != 8'(row) || word[16] != (row == 0 && column == 0))
        fail($sformatf("case file: port %0d picture %0d expects the header of row %0d transfer %0d, reads %h",
                       port, picture, row, column, word[16:0]));
      if (transfer_count == bad_header)
        word[7:0] = word[7:0] ^ 8'h01;
    end
    return word;
  endfunction

  function automatic bit can_offer();
    return load && picture_beats > 0 && picture < total;
  endfunction

  function automatic bit parked();
    return park && beat == 0 && row == park_row && column == geometry.ctu_cols - 1;
  endfunction

  task automatic rewind();
    picture = restart;
    row = port;
    column = 0;
    beat = 0;
    offset = 0;
    idle = 0;
    transfer_count = 0;
    if (can_offer())
      beats_in_transfer = transfer_beats(geometry, row, column);
  endtask

  task automatic advance();
    int draw;
    int length;
    random_state = random_step(random_state);
    draw = random_pick(random_state, 100);
    random_state = random_step(random_state);
    length = random_pick(random_state, 1 << 20);
    beat++;
    offset++;
    if (beat == beats_in_transfer) begin
      beat = 0;
      transfer_count++;
      column++;
      if (column == geometry.ctu_cols) begin
        column = 0;
        row += PORTS;
        if (row >= geometry.ctu_rows) begin
          row = port;
          offset = 0;
          picture++;
        end
      end
      beats_in_transfer = transfer_beats(geometry, row, column);
      idle = header_wait >= 0 ? header_wait : length % (delay_max + 1);
    end else if (beat == beats_in_transfer - 1 && draw < last_gap_percent)
      idle = 1 + length % (4 * gap_max);
    else if (draw < gap_percent)
      idle = 1 + length % gap_max;
  endtask

  // A pin reset keeps the first header offered, so that no port may take it while in reset. A core told to keep its
  // transfer goes on through the reset and takes a clear as a hold.
  always @(posedge clk) begin
    if (!seeded) begin
      random_state = random_seed(seed, 100 + port);
      seeded = load;
    end
    if ((!rst_n || flush) && !keep_transfer) begin
      rewind();
      valid <= !flush && can_offer();
      if (!flush && can_offer())
        data <= current_beat();
    end else begin
      if (valid && ready)
        advance();
      if (!valid || ready) begin
        if (idle > 0) begin
          idle--;
          valid <= 1'b0;
        end else if (!hold && !flush && !parked() && can_offer()) begin
          valid <= 1'b1;
          data <= current_beat();
        end else
          valid <= 1'b0;
      end
    end
  end

endmodule
