module scan_flush_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  `include "dut_instance.svh"

  // 100 MHz shift clock
  always #5 clk = !clk;

  // One xorshift generator for each chain
  logic [31:0] state [8];

  logic [7:0] next_bits;
  int stream;
  int cycles;
  int seed;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "no +cycles");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    stream = $fopen("stream.txt", "w");
    for (int i = 0; i < 8; i++) begin
      state[i] = 32'h9e3779b9 * (i + 1) + seed;
    end

    // Record scan_out before driving the next scan_in bit, both on the falling edge.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < 8; i++) begin
        state[i] = state[i] ^ (state[i] << 13);
        state[i] = state[i] ^ (state[i] >> 17);
        state[i] = state[i] ^ (state[i] << 5);
      end
      for (int i = 0; i < 8; i++) begin
        next_bits[i] = state[i][0];
      end
      $fwrite(stream, "%02x %02x\n", scan_out, next_bits);
      scan_in = next_bits;
    end

    $fclose(stream);
    $finish;
  end

endmodule
