// Round-robin choice of one request a cycle.
module hfu_bank_arbiter #(
  parameter int COUNT = 6
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [COUNT-1:0] request,
  output logic [COUNT-1:0] grant      // one-hot, zero when nothing is requested
);

  logic [COUNT-1:0] after_last;    // positions above the last grant
  logic [COUNT-1:0] masked;
  logic [COUNT-1:0] candidates;

  // LOWEST CANDIDATE
  assign masked = request & after_last;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + COUNT'(1));

  // POINTER
  always_ff @(posedge clk) begin
    if (reset) begin
      after_last <= '0;
    end else if (request != '0) begin
      after_last <= ~((grant << 1) - COUNT'(1));
    end
  end

endmodule
