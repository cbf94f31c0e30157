// Queue credits that one crossbar source holds for one bank.
module hfu_credit_counter (
  input  logic clk,
  input  logic reset,
  input  logic send,        // request leaves for the bank
  input  logic credit,      // queue entry freed in the bank
  output logic available
);

  localparam int COUNT_WIDTH = 5;   // holds QUEUE_DEPTH up to 16

  logic [COUNT_WIDTH-1:0] count;
  logic [COUNT_WIDTH-1:0] count_next;

  always_comb begin
    count_next = count;
    if (send && !credit) begin
      count_next = count - 1'b1;
    end else if (credit && !send) begin
      count_next = count + 1'b1;
    end
  end

  // Availability is kept in its own flop so that the send decision starts from a register.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= COUNT_WIDTH'(hfu_pkg::QUEUE_DEPTH);
      available <= 1'b1;
    end else begin
      count <= count_next;
      available <= count_next != '0;
    end
  end

endmodule
