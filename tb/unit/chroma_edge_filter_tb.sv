// Unit testbench of chroma_edge_filter against reference-model vectors.
module chroma_edge_filter_tb #(
  parameter int LINES  = 2,
  parameter int STAGES = 2
);

  localparam int DEPTH = 4096;

  typedef struct packed {
    logic [3:0]               marker;           // 1 on every written vector
    logic                     pad;
    logic                     enable;
    logic                     bypass_q;
    logic                     bypass_p;
    logic [6:0]               qp_luma_avg;
    logic [4:0]               c_qp_offset;
    logic [3:0]               tc_offset_div2;
    logic [LINES-1:0][9:0]    p1;
    logic [LINES-1:0][9:0]    p0;
    logic [LINES-1:0][9:0]    q0;
    logic [LINES-1:0][9:0]    q1;
    logic [LINES-1:0][9:0]    p0_out;
    logic [LINES-1:0][9:0]    q0_out;
  } vector_t;

  // DUT
  logic                     clk;
  logic                     advance;
  logic [LINES-1:0][9:0]    p1;
  logic [LINES-1:0][9:0]    p0;
  logic [LINES-1:0][9:0]    q0;
  logic [LINES-1:0][9:0]    q1;
  logic [6:0]               qp_luma_avg;
  logic [4:0]               c_qp_offset;
  logic [3:0]               tc_offset_div2;
  logic                     bypass_p;
  logic                     bypass_q;
  logic                     enable;
  logic [LINES-1:0][9:0]    p0_out;
  logic [LINES-1:0][9:0]    q0_out;

  chroma_edge_filter #(
    .LINES(LINES),
    .STAGES(STAGES)
  ) dut (
    .clk(clk),
    .advance(advance),
    .p1(p1),
    .p0(p0),
    .q0(q0),
    .q1(q1),
    .qp_luma_avg(qp_luma_avg),
    .c_qp_offset(c_qp_offset),
    .tc_offset_div2(tc_offset_div2),
    .bypass_p(bypass_p),
    .bypass_q(bypass_q),
    .enable(enable),
    .p0_out(p0_out),
    .q0_out(q0_out)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // VECTORS
  logic [$bits(vector_t)-1:0] memory [DEPTH];
  int                         count;
  string                      path;

  function automatic vector_t vector_at(int index);
    return vector_t'(memory[index]);
  endfunction

  task automatic drive(vector_t vector);
    p1 = vector.p1;
    p0 = vector.p0;
    q0 = vector.q0;
    q1 = vector.q1;
    qp_luma_avg = vector.qp_luma_avg;
    c_qp_offset = vector.c_qp_offset;
    tc_offset_div2 = vector.tc_offset_div2;
    bypass_p = vector.bypass_p;
    bypass_q = vector.bypass_q;
    enable = vector.enable;
  endtask

  // RUN
  // Advance drops at random, and the inputs then carry another vector that the
  // stages must not take. Outputs are checked in every cycle, and a vector counts
  // as checked when it leaves the last stage.
  int in_flight [STAGES+1];
  int next;
  int checked;
  int errors;

  initial begin
    if (!$value$plusargs("vectors=%s", path))
      $fatal(1, "no +vectors=FILE given");
    $readmemh(path, memory);
    count = 0;
    while (count < DEPTH && vector_at(count).marker === 4'h1)
      count++;
    if (count == 0)
      $fatal(1, "no vectors in %s", path);
    if (count == DEPTH)
      $fatal(1, "%s may hold more than %0d vectors", path, DEPTH);

    for (int stage = 0; stage <= STAGES; stage++)
      in_flight[stage] = -1;
    next = 0;
    checked = 0;
    errors = 0;

    while (checked < count) begin
      @(negedge clk);
      advance = next < count ? $urandom_range(3) != 0 : 1'b1;
      if (advance && next < count) begin
        drive(vector_at(next));
        in_flight[0] = next;
        next++;
      end else begin
        drive(vector_at($urandom_range(count - 1)));
        in_flight[0] = -1;
      end

      #1;
      if (in_flight[STAGES] >= 0) begin
        vector_t expected;

        expected = vector_at(in_flight[STAGES]);
        if (p0_out !== expected.p0_out || q0_out !== expected.q0_out) begin
          errors++;
          if (errors <= 10)
            $display("vector %0d: p0_out %h q0_out %h, expected %h %h", in_flight[STAGES], p0_out, q0_out, expected.p0_out, expected.q0_out);
        end
        if (advance)
          checked++;
      end

      @(posedge clk);
      if (advance)
        for (int stage = STAGES; stage > 0; stage--)
          in_flight[stage] = in_flight[stage - 1];
    end

    if (errors != 0)
      $fatal(1, "chroma_edge_filter_tb: %0d mismatches over %0d vectors", errors, count);
    $display("chroma_edge_filter_tb: %0d vectors passed, STAGES %0d", count, STAGES);
    $finish;
  end

endmodule
