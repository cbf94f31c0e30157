// Signed 32-bit add that clips to the representable range.
module hfu_bank_adder (
  input  logic [31:0] augend,
  input  logic [31:0] addend,
  output logic [31:0] sum,
  output logic        clipped
);

  logic [32:0] wide_sum;

  assign wide_sum = {augend[31], augend} + {addend[31], addend};
  assign clipped = wide_sum[32] ^ wide_sum[31];

  always_comb begin
    if (!clipped) begin
      sum = wide_sum[31:0];
    end else if (wide_sum[32]) begin
      sum = 32'h8000_0000;
    end else begin
      sum = 32'h7fff_ffff;
    end
  end

endmodule
