// Gathers the groups that a shared kernel puts out one a cycle into the result of a whole step.
module group_collect #(
  parameter int WIDTH  = 80,                    // bits of one group
  parameter int PHASES = 2,                     // groups of a step, 2 or 4
  parameter int STAGES = 3                      // internal register stages of the kernel
) (
  input  logic                         clk,     // every cycle that is not a stall
  input  logic [WIDTH-1:0]             group,   // kernel output, group g in phase g
  output logic [PHASES-1:0][WIDTH-1:0] step     // [group], at the consumer's step edge
);

  // The consumer loads STAGES + 1 step edges after the kernel's input register, so group g is
  // held STAGES * (PHASES - 1) + PHASES - 1 - g cycles after it leaves the kernel.
  localparam int DEPTH = (STAGES + 1) * (PHASES - 1);

  logic [DEPTH:1][WIDTH-1:0] shift_q;

  always_ff @(posedge clk) begin
    shift_q[1] <= group;
    for (int n = 2; n <= DEPTH; n++)
      shift_q[n] <= shift_q[n-1];
  end

  for (genvar g = 0; g < PHASES; g++) begin : g_group
    assign step[g] = shift_q[STAGES * (PHASES - 1) + PHASES - 1 - g];
  end

endmodule
