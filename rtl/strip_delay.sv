// One block row of the slot between the vertical and the horizontal edge filters.
module strip_delay (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         strip_read_enable,
  input  logic [5:0]   strip_read_address,
  output logic [271:0] strip_read_data,
  input  logic         strip_write_enable,
  input  logic [5:0]   strip_write_address,
  input  logic [271:0] strip_write_data
);

  localparam int CHROMA_ENTRIES = 18;

  // LUMA AND CONTROLS
  for (genvar i = 0; i < 3; i++) begin : g_bank
    sram_64x64_1r1w u_ram (
      .clk(clk),
      .read_enable(strip_read_enable),
      .read_address(strip_read_address),
      .read_data(strip_read_data[64 * i +: 64]),
      .write_enable(strip_write_enable),
      .write_address(strip_write_address),
      .write_data(strip_write_data[64 * i +: 64])
    );
  end

  // CHROMA
  // Both ports move only on steps, so the macro output and this register need no hold.
  logic [CHROMA_ENTRIES-1:0][79:0] chroma;
  logic [79:0]                     chroma_read_q;
  logic        read_clk;

  for (genvar e = 0; e < CHROMA_ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    logic [79:0] entry_q;

    clock_gate u_clock_gate (
      .clk(clk),
      .enable((strip_write_enable && strip_write_address == 6'(e)) || !rst_n),
      .test_enable(test_mode),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= strip_write_data[271:192];

    assign chroma[e] = entry_q;
  end

  // Entry select on the full address. Steps go up to column 17, so addresses
  // 18 and above never come and would read zero.
  logic [79:0] chroma_selected;

  always_comb begin
    chroma_selected = 80'd0;
    for (int e = 0; e < CHROMA_ENTRIES; e++)
      if (strip_read_address == 6'(e))
        chroma_selected = chroma[e];
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(strip_read_enable || !rst_n),
    .test_enable(test_mode),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk)
    chroma_read_q <= chroma_selected;

  assign strip_read_data[271:192] = chroma_read_q;

endmodule
