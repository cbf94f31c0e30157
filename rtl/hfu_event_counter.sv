// Sixteen-bit event counter that saturates at its top value.
module hfu_event_counter #(
  parameter int INCREMENT_WIDTH = 1
) (
  input  logic                       clk,
  input  logic                       clear,
  input  logic [INCREMENT_WIDTH-1:0] increment,
  output logic [15:0]                count
);

  logic [16:0] sum;

  assign sum = {1'b0, count} + {{(17-INCREMENT_WIDTH){1'b0}}, increment};

  always_ff @(posedge clk) begin
    if (clear) begin
      count <= 16'd0;
    end else if (sum[16]) begin
      count <= 16'hffff;
    end else begin
      count <= sum[15:0];
    end
  end

endmodule
