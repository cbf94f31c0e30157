// Two-stage synchroniser for one level signal.
module hfu_sync (
  input  logic clk,
  input  logic reset,       // synchronous, in the destination domain
  input  logic data_in,
  output logic data_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
