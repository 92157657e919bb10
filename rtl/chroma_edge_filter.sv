// Chroma deblocking of one edge at boundary strength 2, 4:2:0 at 10 bits (HEVC clause 8.7.2.5).
module chroma_edge_filter #(
  parameter int LINES  = 2,
  parameter int STAGES = 2                      // internal register stages, 0 to 2
) (
  input  logic                      clk,
  input  logic                      advance,    // moves every internal stage
  input  logic [LINES-1:0][9:0]     p1,
  input  logic [LINES-1:0][9:0]     p0,
  input  logic [LINES-1:0][9:0]     q0,
  input  logic [LINES-1:0][9:0]     q1,
  input  logic signed [6:0]         qp_luma_avg,
  input  logic signed [4:0]         c_qp_offset,
  input  logic signed [3:0]         tc_offset_div2,
  input  logic                      bypass_p,
  input  logic                      bypass_q,
  input  logic                      enable,
  output logic [LINES-1:0][9:0]     p0_out,
  output logic [LINES-1:0][9:0]     q0_out
);

  // STAGE PLACEMENT
  // Registers follow the tc lookup at 1 stage, and the chroma QP as well at 2. Below 2
  // the tc path takes more than 0.6 of the clock.
  localparam bit CUT_QP = STAGES >= 2;
  localparam bit CUT_TC = STAGES >= 1;

  typedef struct packed {
    logic [LINES-1:0][9:0]     p0;
    logic [LINES-1:0][9:0]     q0;
    logic [LINES-1:0][10:0]    delta;           // offset before clipping
    logic signed [7:0]         chroma_qp;
    logic signed [3:0]         tc_offset_div2;
    logic                      p_on;
    logic                      q_on;
  } qp_stage_t;

  typedef struct packed {
    logic [LINES-1:0][9:0]     p0;
    logic [LINES-1:0][9:0]     q0;
    logic [LINES-1:0][10:0]    delta;
    logic [4:0]                tc_prime;        // tc / 4
    logic                      p_on;
    logic                      q_on;
  } tc_stage_t;

  // TABLES
  // Chroma QP for ChromaArrayType 1. Below 30 the index passes and above 43 it drops by 6.
  function automatic logic signed [7:0] chroma_qp_table(input logic signed [7:0] index);
    case (index)
      8'sd30: chroma_qp_table = 8'sd29;
      8'sd31: chroma_qp_table = 8'sd30;
      8'sd32: chroma_qp_table = 8'sd31;
      8'sd33: chroma_qp_table = 8'sd32;
      8'sd34: chroma_qp_table = 8'sd33;
      8'sd35: chroma_qp_table = 8'sd33;
      8'sd36: chroma_qp_table = 8'sd34;
      8'sd37: chroma_qp_table = 8'sd34;
      8'sd38: chroma_qp_table = 8'sd35;
      8'sd39: chroma_qp_table = 8'sd35;
      8'sd40: chroma_qp_table = 8'sd36;
      8'sd41: chroma_qp_table = 8'sd36;
      8'sd42: chroma_qp_table = 8'sd37;
      8'sd43: chroma_qp_table = 8'sd37;
      default: chroma_qp_table = index > 8'sd43 ? index - 8'sd6 : index;
    endcase
  endfunction

  function automatic logic [4:0] tc_table(input logic [5:0] index);
    case (index)
      6'd18, 6'd19, 6'd20, 6'd21, 6'd22, 6'd23, 6'd24, 6'd25, 6'd26: tc_table = 5'd1;
      6'd27, 6'd28, 6'd29, 6'd30: tc_table = 5'd2;
      6'd31, 6'd32, 6'd33, 6'd34: tc_table = 5'd3;
      6'd35, 6'd36, 6'd37: tc_table = 5'd4;
      6'd38, 6'd39: tc_table = 5'd5;
      6'd40, 6'd41: tc_table = 5'd6;
      6'd42: tc_table = 5'd7;
      6'd43: tc_table = 5'd8;
      6'd44: tc_table = 5'd9;
      6'd45: tc_table = 5'd10;
      6'd46: tc_table = 5'd11;
      6'd47: tc_table = 5'd13;
      6'd48: tc_table = 5'd14;
      6'd49: tc_table = 5'd16;
      6'd50: tc_table = 5'd18;
      6'd51: tc_table = 5'd20;
      6'd52: tc_table = 5'd22;
      6'd53: tc_table = 5'd24;
      default: tc_table = 5'd0;
    endcase
  endfunction

  // HELPERS
  function automatic logic [9:0] clip_sample(input logic signed [11:0] value);
    clip_sample = value[9:0];
    if (value < 12'sd0)
      clip_sample = 10'd0;
    if (value > 12'sd1023)
      clip_sample = 10'd1023;
  endfunction

  // STEP 1: CHROMA QP
  qp_stage_t qp_stage_d;
  qp_stage_t qp_stage_q;

  assign qp_stage_d.p0 = p0;
  assign qp_stage_d.q0 = q0;
  assign qp_stage_d.chroma_qp = chroma_qp_table(8'(qp_luma_avg) + 8'(c_qp_offset));
  assign qp_stage_d.tc_offset_div2 = tc_offset_div2;
  assign qp_stage_d.p_on = enable && !bypass_p;
  assign qp_stage_d.q_on = enable && !bypass_q;

  for (genvar line = 0; line < LINES; line++) begin : g_delta
    logic signed [13:0] sum;

    assign sum = ((14'(q0[line]) - 14'(p0[line])) <<< 2) + 14'(p1[line]) - 14'(q1[line]) + 14'sd4;
    assign qp_stage_d.delta[line] = 11'(sum >>> 3);
  end

  if (CUT_QP) begin : g_qp_register
    always_ff @(posedge clk)
      if (advance)
        qp_stage_q <= qp_stage_d;
  end else begin : g_qp_wire
    assign qp_stage_q = qp_stage_d;
  end

  // STEP 2: TC LOOKUP
  tc_stage_t         tc_stage_d;
  tc_stage_t         tc_stage_q;
  logic signed [7:0] tc_sum;
  logic [5:0]        tc_index;

  assign tc_sum = qp_stage_q.chroma_qp + (8'(qp_stage_q.tc_offset_div2) <<< 1) + 8'sd2;

  always_comb begin
    tc_index = tc_sum[5:0];
    if (tc_sum < 8'sd0)
      tc_index = 6'd0;
    if (tc_sum > 8'sd53)
      tc_index = 6'd53;
  end

  assign tc_stage_d.p0 = qp_stage_q.p0;
  assign tc_stage_d.q0 = qp_stage_q.q0;
  assign tc_stage_d.delta = qp_stage_q.delta;
  assign tc_stage_d.tc_prime = tc_table(tc_index);
  assign tc_stage_d.p_on = qp_stage_q.p_on;
  assign tc_stage_d.q_on = qp_stage_q.q_on;

  if (CUT_TC) begin : g_tc_register
    always_ff @(posedge clk)
      if (advance)
        tc_stage_q <= tc_stage_d;
  end else begin : g_tc_wire
    assign tc_stage_q = tc_stage_d;
  end

  // STEP 3: FILTER
  for (genvar line = 0; line < LINES; line++) begin : g_filter
    logic signed [10:0] raw;
    logic signed [10:0] limit;
    logic signed [7:0]  delta;

    assign raw = signed'(tc_stage_q.delta[line]);
    assign limit = signed'({4'd0, tc_stage_q.tc_prime, 2'b00});

    always_comb begin
      delta = 8'(raw);
      if (raw > limit)
        delta = 8'(limit);
      if (raw < -limit)
        delta = 8'(-limit);
    end

    assign p0_out[line] = tc_stage_q.p_on ? clip_sample(12'(tc_stage_q.p0[line]) + 12'(delta)) : tc_stage_q.p0[line];
    assign q0_out[line] = tc_stage_q.q_on ? clip_sample(12'(tc_stage_q.q0[line]) - 12'(delta)) : tc_stage_q.q0[line];
  end

endmodule
