// Unit testbench of sao_lane against reference-model vectors.
module sao_lane_tb #(
  parameter int STAGES = 1
);

  localparam int DEPTH = 8192;

  typedef struct packed {
    logic [3:0]               marker;           // 1 on every written vector
    logic                     apply;
    logic [1:0]               sao_type;
    logic [4:0]               band_position;
    logic [3:0][5:0]          offset;
    logic [9:0]               center;
    logic [9:0]               neighbor_a;
    logic [9:0]               neighbor_b;
    logic [9:0]               result;
  } vector_t;

  // DUT
  logic                     clk;
  logic                     advance;
  logic [9:0]               center;
  logic [9:0]               neighbor_a;
  logic [9:0]               neighbor_b;
  logic [1:0]               sao_type;
  logic [4:0]               band_position;
  logic [3:0][5:0]          offset;
  logic                     apply;
  logic [9:0]               result;

  sao_lane #(
    .STAGES(STAGES)
  ) dut (
    .clk(clk),
    .advance(advance),
    .center(center),
    .neighbor_a(neighbor_a),
    .neighbor_b(neighbor_b),
    .sao_type(sao_type),
    .band_position(band_position),
    .offset(offset),
    .apply(apply),
    .result(result)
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
    center = vector.center;
    neighbor_a = vector.neighbor_a;
    neighbor_b = vector.neighbor_b;
    sao_type = vector.sao_type;
    band_position = vector.band_position;
    offset = vector.offset;
    apply = vector.apply;
  endtask

  // RUN
  // Advance drops at random, and the inputs then carry another vector that the
  // stage must not take. Outputs are checked in every cycle, and a vector counts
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
        if (result !== expected.result) begin
          errors++;
          if (errors <= 10)
            $display("vector %0d: result %h, expected %h", in_flight[STAGES], result, expected.result);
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
      $fatal(1, "sao_lane_tb: %0d mismatches over %0d vectors", errors, count);
    $display("sao_lane_tb: %0d vectors passed, STAGES %0d", count, STAGES);
    $finish;
  end

endmodule
