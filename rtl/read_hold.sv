// Keeps SRAM read data valid after the cycle in which it appeared.
module read_hold #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             read_issued,       // the bank takes a read at this edge
  input  logic [WIDTH-1:0] ram_data,
  output logic [WIDTH-1:0] data
);

  logic             fresh_q;
  logic [WIDTH-1:0] hold_q;
  logic             hold_clk;

  always_ff @(posedge clk)
    if (!rst_n)
      fresh_q <= 1'b0;
    else
      fresh_q <= read_issued;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(fresh_q || !rst_n),
    .test_enable(test_mode),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk)
    hold_q <= ram_data;

  assign data = fresh_q ? ram_data : hold_q;

endmodule
