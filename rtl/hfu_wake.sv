// Registered wake request for the root clock gate of one partition.
module hfu_wake (
  input  logic clk,
  input  logic activity,
  output logic wake
);

  // Keep the gate open three cycles past the last activity, because bank quiet flags trail the links.
  logic [1:0] hold;

  always_ff @(posedge clk) begin
    if (activity) begin
      hold <= 2'd3;
    end else if (hold != 2'd0) begin
      hold <= hold - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    wake <= activity || hold != 2'd0;
  end

endmodule
