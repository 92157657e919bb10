// Output buffer and AXI4-Stream side of the filter pipeline.
module axis_out (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  rst_next_n,     // rst_n of the next cycle
  input  logic                  pipe_enable,

  input  logic [12:0][66:0]     stage_tag,
  input  logic [239:0]          sao_block,
  input  logic                  pipeline_idle,
  output logic                  output_room,

  output logic [255:0]          m_axis_tdata,
  output logic [31:0]           m_axis_tkeep,
  output logic [23:0]           m_axis_tuser,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,

  output logic                  slot_output_done,
  output logic [7:0]            slot_output_row,
  output logic [7:0]            slot_output_col,
  output logic                  slot_output_last_col,
  output logic                  slot_output_last_row,
  output logic                  pipe_empty
);

  typedef struct packed {
    logic [7:0]  slot_col;
    logic [7:0]  slot_row;
    logic        last_row;
    logic        first_row;
    logic        last_col;
    logic        first_col;
    logic [2:0]  port;
    logic [10:0] y;
    logic [9:0]  x;
    logic [4:0]  col;
    logic [4:0]  row;
    logic        col_before_last;
    logic        col_last;
    logic        col_first;
    logic        row_drain;
    logic        row_last;
    logic        row_first;
    logic        slot_last;
    logic        output_first;
    logic        output_last;
    logic        emit;
    logic        block;
    logic        header;
    logic        busy;
  } tag_t;

  typedef struct packed {
    logic [7:0]   slot_row;
    logic [7:0]   slot_col;
    logic         last_col;
    logic         last_row;
    logic         last;
    logic [21:0]  user;
    logic [239:0] data;
  } beat_t;

  tag_t  tag12;
  beat_t incoming;
  beat_t buffer_q [2];
  logic [1:0] count_q;
  logic [1:0] count_next;
  logic  valid_q;
  logic  push;
  logic  pop;

  assign tag12 = tag_t'(stage_tag[12]);

  // OUTPUT BUFFER
  // Each step outputs the block one column left of and one row above its own.
  assign incoming.slot_row = tag12.slot_row;
  assign incoming.slot_col = tag12.slot_col;
  assign incoming.last_col = tag12.last_col;
  assign incoming.last_row = tag12.last_row;
  assign incoming.last = tag12.output_last;
  assign incoming.user = {tag12.output_first, tag12.y - 11'd1, tag12.x - 10'd1};
  assign incoming.data = sao_block;

  assign push = pipe_enable && tag12.emit;
  assign pop = valid_q && m_axis_tready;
  assign output_room = count_q != 2'd2;
  assign count_next = count_q + 2'(push) - 2'(pop);

  // The valid flop drops one edge ahead of the domain reset, so no beat moves
  // at an edge at which this unit is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 2'd0;
      valid_q <= 1'b0;
    end else begin
      count_q <= count_next;
      valid_q <= rst_next_n && count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      if (count_q == 2'd2)
        buffer_q[0] <= buffer_q[1];
      else if (push)
        buffer_q[0] <= incoming;
      if (push && count_q == 2'd2)
        buffer_q[1] <= incoming;
    end else if (push) begin
      if (count_q == 2'd0)
        buffer_q[0] <= incoming;
      else
        buffer_q[1] <= incoming;
    end

    // Head control bits reset, so TLAST and TUSER are known from reset on
    if (!rst_n) begin
      buffer_q[0].last <= 1'b0;
      buffer_q[0].user <= 22'd0;
    end
  end

  assign m_axis_tvalid = valid_q;
  assign m_axis_tdata = {16'd0, buffer_q[0].data};
  assign m_axis_tkeep = 32'h3FFF_FFFF;
  assign m_axis_tuser = {2'b00, buffer_q[0].user};
  assign m_axis_tlast = buffer_q[0].last;

  // SLOT DONE
  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_output_done <= 1'b0;
      pipe_empty <= 1'b1;
    end else begin
      slot_output_done <= pop && buffer_q[0].last;
      pipe_empty <= pipeline_idle && count_q == 2'd0 && !push;
    end

  always_ff @(posedge clk)
    if (pop && buffer_q[0].last) begin
      slot_output_row <= buffer_q[0].slot_row;
      slot_output_col <= buffer_q[0].slot_col;
      slot_output_last_col <= buffer_q[0].last_col;
      slot_output_last_row <= buffer_q[0].last_row;
    end

endmodule
