// Collector: west and north station chains that bring the granted port's beats to the corner.
module row_collect (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // PORTS
  input  logic [7:0]   offer,
  input  logic [271:0] offer_data [8],
  input  logic [7:0]   offer_header,
  input  logic [7:0]   offer_last,
  output logic         advance,

  // PORT EVENTS, one station on their way to the scheduler
  input  logic [7:0]   port_header_waiting,
  input  logic [7:0]   port_last_beat,
  input  logic [7:0]   port_header_error,
  input  logic [7:0]   port_header_taken,
  input  logic [7:0]   port_last_pop,
  input  logic [7:0]   port_released,
  output logic [7:0]   header_waiting,
  output logic [7:0]   last_beat,
  output logic [7:0]   header_error,
  output logic [7:0]   header_taken,
  output logic [7:0]   last_pop,
  output logic [7:0]   released,

  // SCHEDULER
  output logic         last_taken,     // the pipeline takes a last beat at this edge
  output logic         header_loading,  // a header enters beat_data at this edge
  output logic [15:0]  loading_position,

  // PIPELINE
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [271:0] beat_data,
  output logic         beat_header,
  output logic         beat_last,
  output logic [2:0]   beat_port
);

  // STATIONS
  // The west chain runs from port 0 to port 3 and the north chain from port 7
  // to port 4. Only the granted port offers, and a new grant waits until the
  // last beat of the previous port has left the chains, so a station never
  // sees its own port and upstream data in the same cycle.
  logic [7:0]   station_valid_q;
  logic [7:0]   station_header_q;
  logic [7:0]   station_last_q;

  for (genvar i = 0; i < 8; i++) begin : g_station
    localparam int UPSTREAM = i < 4 ? i - 1 : i + 1;
    localparam bit CHAIN_START = i == 0 || i == 7;

    logic         upstream_valid;
    logic [271:0] upstream_data;
    logic         upstream_header;
    logic         upstream_last;
    logic         load;
    logic         station_clk;
    logic [271:0] data_q;
    logic [2:0]   port_q;

    if (CHAIN_START) begin : g_start
      assign upstream_valid = 1'b0;
      assign upstream_data = '0;
      assign upstream_header = 1'b0;
      assign upstream_last = 1'b0;
    end else begin : g_link
      assign upstream_valid = station_valid_q[UPSTREAM];
      assign upstream_data = g_station[UPSTREAM].data_q;
      assign upstream_header = station_header_q[UPSTREAM];
      assign upstream_last = station_last_q[UPSTREAM];
    end

    assign load = advance && (offer[i] || upstream_valid);

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load || !rst_n),
      .test_enable(test_mode),
      .gated_clk  (station_clk)
    );

    always_ff @(posedge station_clk) begin
      if (offer[i]) begin
        data_q <= offer_data[i];
        station_header_q[i] <= offer_header[i];
        station_last_q[i] <= offer_last[i];
      end else begin
        data_q <= upstream_data;
        station_header_q[i] <= upstream_header;
        station_last_q[i] <= upstream_last;
      end
    end

    // The first station of a chain only ever holds its own port's beats.
    if (CHAIN_START) begin : g_own_port
      assign port_q = 3'(i);
    end else begin : g_port_register
      always_ff @(posedge station_clk) begin
        port_q <= offer[i] ? 3'(i) : g_station[UPSTREAM].port_q;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        station_valid_q[i] <= 1'b0;
      end else if (advance) begin
        station_valid_q[i] <= offer[i] || upstream_valid;
      end
    end
  end

  // MERGE AT THE CORNER
  // The ends of the two chains face the pipeline's input skid buffer. Its
  // ready comes from flops, so it serves directly as the advance of both
  // chains and of the port buffers.
  logic take;

  assign advance = beat_ready;
  assign beat_valid = station_valid_q[3] || station_valid_q[4];
  assign beat_data = station_valid_q[3] ? g_station[3].data_q : g_station[4].data_q;
  assign beat_header = station_valid_q[3] ? station_header_q[3] : station_header_q[4];
  assign beat_last = station_valid_q[3] ? station_last_q[3] : station_last_q[4];
  assign beat_port = station_valid_q[3] ? g_station[3].port_q : g_station[4].port_q;
  assign take = beat_valid && beat_ready;

  // A header is about to reach the end of a chain.
  logic west_header_next;
  logic north_header_next;

  assign west_header_next = offer[3] ? offer_header[3] : station_valid_q[2] && station_header_q[2];
  assign north_header_next = offer[4] ? offer_header[4] : station_valid_q[5] && station_header_q[5];
  assign header_loading = advance && (west_header_next || north_header_next);

  always_comb begin
    if (offer[3]) begin
      loading_position = offer_data[3][15:0];
    end else if (station_valid_q[2]) begin
      loading_position = g_station[2].data_q[15:0];
    end else if (offer[4]) begin
      loading_position = offer_data[4][15:0];
    end else begin
      loading_position = g_station[5].data_q[15:0];
    end
  end

  assign last_taken = take && beat_last;

  // EVENT STATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_waiting <= 8'd0;
      last_beat <= 8'd0;
      header_error <= 8'd0;
      header_taken <= 8'd0;
      last_pop <= 8'd0;
      released <= 8'd0;
    end else begin
      header_waiting <= port_header_waiting;
      last_beat <= port_last_beat;
      header_error <= port_header_error;
      header_taken <= port_header_taken;
      last_pop <= port_last_pop;
      released <= port_released;
    end
  end

endmodule
