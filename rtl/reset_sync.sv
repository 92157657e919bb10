// Reset synchronizer, asserted asynchronously and released on the clock.
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [1:0] release_q;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      release_q <= 2'b00;
    end else begin
      release_q <= {release_q[0], 1'b1};
    end
  end

  // Scan test takes the reset straight from the pin, so the tester controls it
  // while the synchronizer flops shift. The pin's branch passes a library AND
  // gate that synthesis and repair keep, because folded into other logic the
  // raw reset could reach data pins in ways that case analysis on test_mode no
  // longer cuts off in functional mode.
  logic bypass_n;

  AND2x2_ASAP7_75t_R u_test_bypass (
    .A(async_rst_n),
    .B(test_mode),
    .Y(bypass_n)
  );

  assign rst_n = bypass_n || (release_q[1] && !test_mode);

endmodule
