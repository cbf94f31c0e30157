// Reset synchroniser with synchronous assertion and release.
module hfu_reset_sync (
  input  logic clk,
  input  logic reset_n_in,   // raw active-low reset pin
  output logic reset_out     // active high, changes only on clk
);

  // Assertion is synchronised too, so that ports forced by this output never change between edges.
  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= !reset_n_in;
    second_stage <= first_stage;
  end

  assign reset_out = second_stage;

endmodule
