// SAO band or edge offset of one 10-bit sample (HEVC clause 8.7.3).
module sao_lane #(
  parameter int STAGES = 1                      // internal register stages, 0 or 1
) (
  input  logic              clk,
  input  logic              advance,            // moves the internal stage
  input  logic [9:0]        center,
  input  logic [9:0]        neighbor_a,
  input  logic [9:0]        neighbor_b,
  input  logic [1:0]        sao_type,
  input  logic [4:0]        band_position,
  input  logic [3:0][5:0]   offset,             // two's complement
  input  logic              apply,
  output logic [9:0]        result
);

  typedef struct packed {
    logic [9:0]        center;
    logic signed [5:0] offset;
  } choice_t;

  // STEP 1: OFFSET CHOICE
  choice_t    choice_d;
  choice_t    choice_q;
  logic [4:0] band_index;
  logic       in_band;
  logic [1:0] edge_category;
  logic       on_edge;
  logic       above_a;
  logic       below_a;
  logic       above_b;
  logic       below_b;

  assign band_index = center[9:5] - band_position;
  assign in_band = band_index[4:2] == 3'd0;

  assign above_a = center > neighbor_a;
  assign below_a = center < neighbor_a;
  assign above_b = center > neighbor_b;
  assign below_b = center < neighbor_b;

  // categories 1 to 4 as offset index 0 to 3, none when the two signs cancel
  always_comb begin
    edge_category = 2'd0;
    on_edge = 1'b1;
    case ({above_a, below_a, above_b, below_b})
      4'b0101: edge_category = 2'd0;
      4'b0100: edge_category = 2'd1;
      4'b0001: edge_category = 2'd1;
      4'b1000: edge_category = 2'd2;
      4'b0010: edge_category = 2'd2;
      4'b1010: edge_category = 2'd3;
      default: on_edge = 1'b0;
    endcase
  end

  assign choice_d.center = center;

  always_comb begin
    choice_d.offset = 6'sd0;
    if (apply && sao_type == 2'd1 && in_band)
      choice_d.offset = offset[band_index[1:0]];
    if (apply && sao_type == 2'd2 && on_edge)
      choice_d.offset = offset[edge_category];
  end

  if (STAGES >= 1) begin : g_choice_register
    always_ff @(posedge clk)
      if (advance)
        choice_q <= choice_d;
  end else begin : g_choice_wire
    assign choice_q = choice_d;
  end

  // STEP 2: SUM
  logic signed [11:0] sum;

  assign sum = 12'(choice_q.center) + 12'(choice_q.offset);

  always_comb begin
    result = sum[9:0];
    if (sum < 12'sd0)
      result = 10'd0;
    if (sum > 12'sd1023)
      result = 10'd1023;
  end

endmodule
