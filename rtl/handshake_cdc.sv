// Toggle handshake that carries one word at a time between two clock domains.
module handshake_cdc #(
  parameter int WIDTH = 1
) (
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_peer_reset,  // destination in reset, seen on src_clk
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_ready,

  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_peer_reset,  // source in reset, seen on dst_clk
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // SOURCE
  logic             src_clear;
  logic             request_q;
  logic             held_valid_q;
  logic [WIDTH-1:0] held_data_q;
  logic             acknowledge_seen;
  logic             src_take;

  assign src_clear = !src_rst_n || src_peer_reset;
  assign src_ready = acknowledge_seen == request_q && !src_clear;
  assign src_take = src_send && src_ready;

  // A reset flips the request back to 0, which the destination sees as one
  // more transfer. held_valid_q is cleared with it, so that transfer carries
  // no word and is dropped there.
  always_ff @(posedge src_clk) begin
    if (src_clear) begin
      request_q <= 1'b0;
      held_valid_q <= 1'b0;
    end else if (src_take) begin
      request_q <= !request_q;
      held_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge src_clk) begin
    if (src_take) begin
      held_data_q <= src_data;
    end
  end

  // DESTINATION
  logic dst_clear;
  logic request_seen;
  logic acknowledge_q;
  logic arrived;

  sync_2ff u_request_sync (
    .clk  (dst_clk),
    .rst_n(dst_rst_n),
    .d    (request_q),
    .q    (request_seen)
  );

  assign dst_clear = !dst_rst_n || dst_peer_reset;
  assign arrived = request_seen != acknowledge_q;

  always_ff @(posedge dst_clk) begin
    if (dst_clear) begin
      acknowledge_q <= 1'b0;
      dst_valid <= 1'b0;
    end else begin
      acknowledge_q <= request_seen;
      dst_valid <= arrived && held_valid_q;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (arrived) begin
      dst_data <= held_data_q;
    end
  end

  // ACKNOWLEDGE
  sync_2ff u_acknowledge_sync (
    .clk  (src_clk),
    .rst_n(src_rst_n),
    .d    (acknowledge_q),
    .q    (acknowledge_seen)
  );

endmodule
