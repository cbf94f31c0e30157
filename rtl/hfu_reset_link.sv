// Reset link that holds one end of the clock crossings idle until the other end has cleared.
module hfu_reset_link (
  input  logic clk,
  input  logic reset,              // own domain, synchronous
  input  logic peer_request,       // other domain, raw
  input  logic peer_acknowledge,   // other domain, raw
  output logic request,
  output logic acknowledge,
  output logic active,
  output logic peer_resetting
);

  logic peer_request_sync;
  logic peer_acknowledge_sync;

  hfu_sync u_request_sync (
    .clk(clk),
    .reset(reset),
    .data_in(peer_request),
    .data_out(peer_request_sync)
  );

  hfu_sync u_acknowledge_sync (
    .clk(clk),
    .reset(reset),
    .data_in(peer_acknowledge),
    .data_out(peer_acknowledge_sync)
  );

  // OWN CLEAR REQUEST
  // The request stays up after our reset until the peer has answered, so a reset too short to be
  // sampled in the other domain still clears the other end.
  logic linked;

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b1;
      linked <= 1'b0;
    end else begin
      if (request && peer_acknowledge_sync) begin
        request <= 1'b0;
      end
      if (!request && !peer_acknowledge_sync) begin
        linked <= 1'b1;
      end
    end
  end

  // PEER CLEAR ANSWER
  always_ff @(posedge clk) begin
    if (reset) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= peer_request_sync;
    end
  end

  assign active = linked && !peer_request_sync;
  assign peer_resetting = peer_request_sync;

endmodule
