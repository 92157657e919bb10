// Luma deblocking of a four-line edge segment at 10 bits, whole or a group of lines a cycle (HEVC clause 8.7.2.5).
module luma_edge_filter #(
  parameter int STAGES = 3,                     // internal register stages, 0 to 3
  parameter int PHASES = 1,                     // cycles that share the kernel, 1, 2 or 4
  localparam int LINES = 4 / PHASES             // lines taken a cycle
) (
  input  logic                      clk,
  input  logic                      advance,    // moves every internal stage
  input  logic [LINES-1:0][3:0][9:0] p,         // [line][distance from the edge]
  input  logic [LINES-1:0][3:0][9:0] q,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0][3:0][9:0]      segment_p = '0,  // lines 0 and 3 of the whole segment, read when PHASES > 1
  input  logic [1:0][3:0][9:0]      segment_q = '0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]                bs,
  input  logic signed [6:0]         qp,
  input  logic signed [3:0]         beta_offset_div2,
  input  logic signed [3:0]         tc_offset_div2,
  input  logic                      bypass_p,
  input  logic                      bypass_q,
  input  logic                      enable,
  output logic [LINES-1:0][3:0][9:0] p_out,
  output logic [LINES-1:0][3:0][9:0] q_out
);

  // STAGE PLACEMENT
  // Registers follow analysis, decision and first sum at 3 stages, analysis and first
  // sum at 2, and decision alone at 1. Below 3 a step takes more than 0.6 of the clock.
  localparam bit CUT_ANALYSIS = STAGES >= 2;
  localparam bit CUT_DECISION = STAGES == 1 || STAGES == 3;
  localparam bit CUT_SUM      = STAGES >= 2;

  typedef logic [LINES-1:0][3:0][9:0] segment_t;

  typedef struct packed {
    logic signed [10:0] delta;                  // weak offset before clipping
    logic signed [10:0] p_half;                 // ((p2 + p0 + 1) >> 1) - p1
    logic signed [10:0] q_half;
    logic signed [10:0] p0_strong;              // strong result minus the sample
    logic signed [10:0] p1_strong;
    logic signed [10:0] p2_strong;
    logic signed [10:0] q0_strong;
    logic signed [10:0] q1_strong;
    logic signed [10:0] q2_strong;
  } line_analysis_t;

  typedef struct packed {
    segment_t                  p;
    segment_t                  q;
    logic                      active;
    logic                      bypass_p;
    logic                      bypass_q;
    logic [6:0]                beta_prime;      // beta / 4
    logic [5:0]                side_limit;      // (beta + (beta >> 1)) >> 3
    logic [4:0]                tc_prime;        // tc / 4
    logic [6:0]                tc_five;         // 5 * tc / 4
    logic [1:0][10:0]          dp;              // lines 0 and 3
    logic [1:0][10:0]          dq;
    logic [1:0][10:0]          flatness;
    logic [1:0][8:0]           step;            // |p0 - q0| / 2
    line_analysis_t [LINES-1:0] lines;
  } analysis_t;

  typedef struct packed {
    logic signed [8:0]  p0_offset;
    logic signed [8:0]  p1_offset;              // strong offset only
    logic signed [8:0]  p2_offset;
    logic signed [8:0]  q0_offset;
    logic signed [8:0]  q1_offset;
    logic signed [8:0]  q2_offset;
    logic signed [7:0]  delta;                  // weak offset after clipping
    logic signed [10:0] p_half;
    logic signed [10:0] q_half;
    logic               p_side;                 // weak filter also changes p1
    logic               q_side;
  } line_decision_t;

  typedef struct packed {
    segment_t                  p;
    segment_t                  q;
    logic [4:0]                tc_prime;
    line_decision_t [LINES-1:0] lines;
  } decision_t;

  typedef struct packed {
    segment_t                  p;
    segment_t                  q;
    logic [LINES-1:0][8:0]     p1_offset;
    logic [LINES-1:0][8:0]     q1_offset;
  } sum_t;

  // TABLES
  function automatic logic [6:0] beta_table(input logic [5:0] index);
    case (index)
      6'd16: beta_table = 7'd6;
      6'd17: beta_table = 7'd7;
      6'd18: beta_table = 7'd8;
      6'd19: beta_table = 7'd9;
      6'd20: beta_table = 7'd10;
      6'd21: beta_table = 7'd11;
      6'd22: beta_table = 7'd12;
      6'd23: beta_table = 7'd13;
      6'd24: beta_table = 7'd14;
      6'd25: beta_table = 7'd15;
      6'd26: beta_table = 7'd16;
      6'd27: beta_table = 7'd17;
      6'd28: beta_table = 7'd18;
      6'd29: beta_table = 7'd20;
      6'd30: beta_table = 7'd22;
      6'd31: beta_table = 7'd24;
      6'd32: beta_table = 7'd26;
      6'd33: beta_table = 7'd28;
      6'd34: beta_table = 7'd30;
      6'd35: beta_table = 7'd32;
      6'd36: beta_table = 7'd34;
      6'd37: beta_table = 7'd36;
      6'd38: beta_table = 7'd38;
      6'd39: beta_table = 7'd40;
      6'd40: beta_table = 7'd42;
      6'd41: beta_table = 7'd44;
      6'd42: beta_table = 7'd46;
      6'd43: beta_table = 7'd48;
      6'd44: beta_table = 7'd50;
      6'd45: beta_table = 7'd52;
      6'd46: beta_table = 7'd54;
      6'd47: beta_table = 7'd56;
      6'd48: beta_table = 7'd58;
      6'd49: beta_table = 7'd60;
      6'd50: beta_table = 7'd62;
      6'd51: beta_table = 7'd64;
      default: beta_table = 7'd0;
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
  function automatic logic [5:0] clip_index(input logic signed [7:0] value, input logic [5:0] limit);
    clip_index = value[5:0];
    if (value < 8'sd0)
      clip_index = 6'd0;
    if (value > signed'(8'(limit)))
      clip_index = limit;
  endfunction

  function automatic logic [10:0] magnitude(input logic signed [15:0] value);
    magnitude = value < 16'sd0 ? 11'(-value) : 11'(value);
  endfunction

  function automatic logic signed [8:0] limit_offset(input logic signed [10:0] value, input logic [7:0] limit);
    logic signed [10:0] high;
    high = signed'(11'(limit));
    limit_offset = 9'(value);
    if (value > high)
      limit_offset = 9'(high);
    if (value < -high)
      limit_offset = 9'(-high);
  endfunction

  function automatic logic [9:0] clip_sample(input logic signed [11:0] value);
    clip_sample = value[9:0];
    if (value < 12'sd0)
      clip_sample = 10'd0;
    if (value > 12'sd1023)
      clip_sample = 10'd1023;
  endfunction

  // STEP 1: ANALYSIS
  analysis_t         analysis_d;
  analysis_t         analysis_q;
  logic signed [7:0] beta_sum;
  logic signed [7:0] tc_sum;
  logic [6:0]        beta_lookup;
  logic [4:0]        tc_lookup;

  assign beta_sum = 8'(qp) + (8'(beta_offset_div2) <<< 1);
  assign tc_sum = 8'(qp) + (8'(tc_offset_div2) <<< 1) + (bs[1] ? 8'sd2 : 8'sd0);

  assign analysis_d.p = p;
  assign analysis_d.q = q;
  assign analysis_d.active = enable && bs != 2'd0;
  assign analysis_d.bypass_p = bypass_p;
  assign analysis_d.bypass_q = bypass_q;
  assign beta_lookup = beta_table(clip_index(beta_sum, 6'd51));
  assign tc_lookup = tc_table(clip_index(tc_sum, 6'd53));
  assign analysis_d.beta_prime = beta_lookup;
  assign analysis_d.side_limit = 6'((9'(beta_lookup) * 9'd3) >> 2);
  assign analysis_d.tc_prime = tc_lookup;
  assign analysis_d.tc_five = 7'(tc_lookup) * 7'd5;

  for (genvar line = 0; line < LINES; line++) begin : g_analysis
    logic signed [15:0] p0;
    logic signed [15:0] p1;
    logic signed [15:0] p2;
    logic signed [15:0] p3;
    logic signed [15:0] q0;
    logic signed [15:0] q1;
    logic signed [15:0] q2;
    logic signed [15:0] q3;

    assign p0 = 16'(p[line][0]);
    assign p1 = 16'(p[line][1]);
    assign p2 = 16'(p[line][2]);
    assign p3 = 16'(p[line][3]);
    assign q0 = 16'(q[line][0]);
    assign q1 = 16'(q[line][1]);
    assign q2 = 16'(q[line][2]);
    assign q3 = 16'(q[line][3]);

    // weak offset and p1, q1 terms
    assign analysis_d.lines[line].delta = 11'((16'sd9 * (q0 - p0) - 16'sd3 * (q1 - p1) + 16'sd8) >>> 4);
    assign analysis_d.lines[line].p_half = 11'((p2 + p0 + 16'sd1 - (p1 <<< 1)) >>> 1);
    assign analysis_d.lines[line].q_half = 11'((q2 + q0 + 16'sd1 - (q1 <<< 1)) >>> 1);

    // strong results taken relative to the sample, so that clipping needs no bounds
    assign analysis_d.lines[line].p0_strong = 11'((p2 + (p1 <<< 1) - 16'sd6 * p0 + (q0 <<< 1) + q1 + 16'sd4) >>> 3);
    assign analysis_d.lines[line].p1_strong = 11'((p2 - 16'sd3 * p1 + p0 + q0 + 16'sd2) >>> 2);
    assign analysis_d.lines[line].p2_strong = 11'(((p3 <<< 1) - 16'sd5 * p2 + p1 + p0 + q0 + 16'sd4) >>> 3);
    assign analysis_d.lines[line].q0_strong = 11'((q2 + (q1 <<< 1) - 16'sd6 * q0 + (p0 <<< 1) + p1 + 16'sd4) >>> 3);
    assign analysis_d.lines[line].q1_strong = 11'((q2 - 16'sd3 * q1 + q0 + p0 + 16'sd2) >>> 2);
    assign analysis_d.lines[line].q2_strong = 11'(((q3 <<< 1) - 16'sd5 * q2 + q1 + q0 + p0 + 16'sd4) >>> 3);

    // decision terms of lines 0 and 3
    if (PHASES == 1 && (line == 0 || line == 3)) begin : g_decision_line
      localparam int SLOT = line == 0 ? 0 : 1;

      assign analysis_d.dp[SLOT] = magnitude(p2 - (p1 <<< 1) + p0);
      assign analysis_d.dq[SLOT] = magnitude(q2 - (q1 <<< 1) + q0);
      assign analysis_d.flatness[SLOT] = magnitude(p3 - p0) + magnitude(q0 - q3);
      assign analysis_d.step[SLOT] = 9'(magnitude(p0 - q0) >> 1);
    end
  end

  // SEGMENT DECISION TERMS
  // A shared kernel takes a group of lines a cycle, so the terms of lines 0 and 3 come from the whole
  // segment, which the caller holds for the step.
  if (PHASES > 1) begin : g_segment
    for (genvar slot = 0; slot < 2; slot++) begin : g_segment_line
      logic signed [15:0] p0;
      logic signed [15:0] p1;
      logic signed [15:0] p2;
      logic signed [15:0] p3;
      logic signed [15:0] q0;
      logic signed [15:0] q1;
      logic signed [15:0] q2;
      logic signed [15:0] q3;

      assign p0 = 16'(segment_p[slot][0]);
      assign p1 = 16'(segment_p[slot][1]);
      assign p2 = 16'(segment_p[slot][2]);
      assign p3 = 16'(segment_p[slot][3]);
      assign q0 = 16'(segment_q[slot][0]);
      assign q1 = 16'(segment_q[slot][1]);
      assign q2 = 16'(segment_q[slot][2]);
      assign q3 = 16'(segment_q[slot][3]);

      assign analysis_d.dp[slot] = magnitude(p2 - (p1 <<< 1) + p0);
      assign analysis_d.dq[slot] = magnitude(q2 - (q1 <<< 1) + q0);
      assign analysis_d.flatness[slot] = magnitude(p3 - p0) + magnitude(q0 - q3);
      assign analysis_d.step[slot] = 9'(magnitude(p0 - q0) >> 1);
    end
  end

  if (CUT_ANALYSIS) begin : g_analysis_register
    always_ff @(posedge clk)
      if (advance)
        analysis_q <= analysis_d;
  end else begin : g_analysis_wire
    assign analysis_q = analysis_d;
  end

  // STEP 2: DECISION
  decision_t   decision_d;
  decision_t   decision_q;
  logic [11:0] dpq0;
  logic [11:0] dpq3;
  logic [11:0] dp;
  logic [11:0] dq;
  logic [12:0] d;
  logic        filter_on;
  logic        strong_0;
  logic        strong_3;
  logic        strong_mode;
  logic        weak_mode;
  logic        side_p;
  logic        side_q;
  logic [4:0]  tc_prime;

  assign tc_prime = analysis_q.tc_prime;

  assign dpq0 = 12'(analysis_q.dp[0]) + 12'(analysis_q.dq[0]);
  assign dpq3 = 12'(analysis_q.dp[1]) + 12'(analysis_q.dq[1]);
  assign dp = 12'(analysis_q.dp[0]) + 12'(analysis_q.dp[1]);
  assign dq = 12'(analysis_q.dq[0]) + 12'(analysis_q.dq[1]);
  assign d = 13'(dpq0) + 13'(dpq3);

  assign filter_on = analysis_q.active && d < {4'd0, analysis_q.beta_prime, 2'b00};
  assign strong_0 = {dpq0, 1'b0} < 13'(analysis_q.beta_prime) && analysis_q.flatness[0] < 11'(analysis_q.beta_prime >> 1) && analysis_q.step[0] < {2'b00, analysis_q.tc_five};
  assign strong_3 = {dpq3, 1'b0} < 13'(analysis_q.beta_prime) && analysis_q.flatness[1] < 11'(analysis_q.beta_prime >> 1) && analysis_q.step[1] < {2'b00, analysis_q.tc_five};
  assign strong_mode = filter_on && strong_0 && strong_3;
  assign weak_mode = filter_on && !strong_mode;
  assign side_p = dp < 12'(analysis_q.side_limit);
  assign side_q = dq < 12'(analysis_q.side_limit);

  assign decision_d.p = analysis_q.p;
  assign decision_d.q = analysis_q.q;
  assign decision_d.tc_prime = tc_prime;

  for (genvar line = 0; line < LINES; line++) begin : g_decision
    line_analysis_t    terms;
    logic              weak_on;
    logic              p_strong;
    logic              q_strong;
    logic              p_weak;
    logic              q_weak;
    logic signed [7:0] delta;

    assign terms = analysis_q.lines[line];
    assign weak_on = weak_mode && magnitude(16'(terms.delta)) < {1'b0, analysis_q.tc_five, 3'b000};
    assign p_strong = strong_mode && !analysis_q.bypass_p;
    assign q_strong = strong_mode && !analysis_q.bypass_q;
    assign p_weak = weak_on && !analysis_q.bypass_p;
    assign q_weak = weak_on && !analysis_q.bypass_q;
    assign delta = 8'(limit_offset(terms.delta, {1'b0, tc_prime, 2'b00}));

    assign decision_d.lines[line].p0_offset = p_strong ? limit_offset(terms.p0_strong, {tc_prime, 3'b000}) : p_weak ? 9'(delta) : 9'sd0;
    assign decision_d.lines[line].p1_offset = p_strong ? limit_offset(terms.p1_strong, {tc_prime, 3'b000}) : 9'sd0;
    assign decision_d.lines[line].p2_offset = p_strong ? limit_offset(terms.p2_strong, {tc_prime, 3'b000}) : 9'sd0;
    assign decision_d.lines[line].q0_offset = q_strong ? limit_offset(terms.q0_strong, {tc_prime, 3'b000}) : q_weak ? -9'(delta) : 9'sd0;
    assign decision_d.lines[line].q1_offset = q_strong ? limit_offset(terms.q1_strong, {tc_prime, 3'b000}) : 9'sd0;
    assign decision_d.lines[line].q2_offset = q_strong ? limit_offset(terms.q2_strong, {tc_prime, 3'b000}) : 9'sd0;
    assign decision_d.lines[line].delta = delta;
    assign decision_d.lines[line].p_half = terms.p_half;
    assign decision_d.lines[line].q_half = terms.q_half;
    assign decision_d.lines[line].p_side = p_weak && side_p;
    assign decision_d.lines[line].q_side = q_weak && side_q;
  end

  if (CUT_DECISION) begin : g_decision_register
    always_ff @(posedge clk)
      if (advance)
        decision_q <= decision_d;
  end else begin : g_decision_wire
    assign decision_q = decision_d;
  end

  // STEP 3: FIRST SUM
  sum_t sum_d;
  sum_t sum_q;

  for (genvar line = 0; line < LINES; line++) begin : g_sum
    line_decision_t     choice;
    logic signed [10:0] p_step;
    logic signed [10:0] q_step;
    logic [7:0]         side_limit;

    assign choice = decision_q.lines[line];
    assign side_limit = {2'b00, decision_q.tc_prime, 1'b0};
    assign p_step = 11'((12'(choice.p_half) + 12'(choice.delta)) >>> 1);
    assign q_step = 11'((12'(choice.q_half) - 12'(choice.delta)) >>> 1);

    assign sum_d.p[line][0] = clip_sample(12'(decision_q.p[line][0]) + 12'(choice.p0_offset));
    assign sum_d.p[line][1] = decision_q.p[line][1];
    assign sum_d.p[line][2] = 10'(11'(decision_q.p[line][2]) + 11'(choice.p2_offset));
    assign sum_d.p[line][3] = decision_q.p[line][3];
    assign sum_d.q[line][0] = clip_sample(12'(decision_q.q[line][0]) + 12'(choice.q0_offset));
    assign sum_d.q[line][1] = decision_q.q[line][1];
    assign sum_d.q[line][2] = 10'(11'(decision_q.q[line][2]) + 11'(choice.q2_offset));
    assign sum_d.q[line][3] = decision_q.q[line][3];
    assign sum_d.p1_offset[line] = choice.p_side ? limit_offset(p_step, side_limit) : choice.p1_offset;
    assign sum_d.q1_offset[line] = choice.q_side ? limit_offset(q_step, side_limit) : choice.q1_offset;
  end

  if (CUT_SUM) begin : g_sum_register
    always_ff @(posedge clk)
      if (advance)
        sum_q <= sum_d;
  end else begin : g_sum_wire
    assign sum_q = sum_d;
  end

  // STEP 4: SECOND SUM
  for (genvar line = 0; line < LINES; line++) begin : g_out
    assign p_out[line][0] = sum_q.p[line][0];
    assign p_out[line][1] = clip_sample(12'(sum_q.p[line][1]) + 12'(signed'(sum_q.p1_offset[line])));
    assign p_out[line][2] = sum_q.p[line][2];
    assign p_out[line][3] = sum_q.p[line][3];
    assign q_out[line][0] = sum_q.q[line][0];
    assign q_out[line][1] = clip_sample(12'(sum_q.q[line][1]) + 12'(signed'(sum_q.q1_offset[line])));
    assign q_out[line][2] = sum_q.q[line][2];
    assign q_out[line][3] = sum_q.q[line][3];
  end

endmodule
