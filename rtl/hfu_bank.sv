// Bank partition: six request queues feeding a read-modify-write pipeline over five bank SRAMs.
module hfu_bank #(
  parameter int QUEUE_DEPTH = hfu_pkg::QUEUE_DEPTH
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         wake,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [3:0]   spread_valid,
  input  logic [39:0]  spread_address,
  input  logic [3:0]   spread_half,
  input  logic [127:0] spread_value,
  input  logic         accumulate_valid,
  input  logic [9:0]   accumulate_address,
  input  logic [63:0]  accumulate_value,
  input  logic [1:0]   accumulate_clear,
  input  logic [4:0]   accumulate_tag,
  input  logic         read_valid,
  input  logic [9:0]   read_address,
  input  logic [1:0]   read_clear,
  input  logic [4:0]   read_tag,
  output logic [5:0]   credit,
  output logic         return_valid,
  output logic         return_source,
  output logic [4:0]   return_tag,
  output logic [63:0]  return_data,
  output logic [5:0]   quiet,
  output logic         ready,
  output logic         saturated,
  input  logic         saturated_clear,
  output logic         stall
);

  localparam int ACCUMULATE = 4;
  localparam int READ = 5;

  localparam int SPREAD_WIDTH = 43;       // {address, half, value}
  localparam int ACCUMULATE_WIDTH = 81;   // {address, clear, tag, value}
  localparam int READ_WIDTH = 17;         // {address, clear, tag}

  // ROOT CLOCK GATE
  logic gate_enable;
  logic gated_clk;

  always_ff @(posedge clk) begin
    gate_enable <= wake;
  end

  hfu_clock_gate u_root_gate (
    .clk(clk),
    .enable(gate_enable),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // SCAN
  // Chains are stitched after synthesis, so the outputs are tied off here.
  assign scan_out = '0;

  // QUEUES
  logic [5:0]                  request_valid;
  logic [5:0]                  head_valid;
  logic [5:0]                  backlog;
  logic [5:0]                  grant;
  logic [SPREAD_WIDTH-1:0]     spread_head [4];
  logic [ACCUMULATE_WIDTH-1:0] accumulate_head;
  logic [READ_WIDTH-1:0]       read_head;

  assign request_valid = {read_valid, accumulate_valid, spread_valid};

  for (genvar s = 0; s < 4; s++) begin : g_spread_queue
    hfu_bank_queue #(
      .WIDTH(SPREAD_WIDTH),
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk(gated_clk),
      .reset(reset),
      .push(spread_valid[s]),
      .push_data({spread_address[10*s +: 10], spread_half[s], spread_value[32*s +: 32]}),
      .pop(grant[s]),
      .head_valid(head_valid[s]),
      .head_data(spread_head[s]),
      .backlog(backlog[s])
    );
  end

  hfu_bank_queue #(
    .WIDTH(ACCUMULATE_WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_accumulate_queue (
    .clk(gated_clk),
    .reset(reset),
    .push(accumulate_valid),
    .push_data({accumulate_address, accumulate_clear, accumulate_tag, accumulate_value}),
    .pop(grant[ACCUMULATE]),
    .head_valid(head_valid[ACCUMULATE]),
    .head_data(accumulate_head),
    .backlog(backlog[ACCUMULATE])
  );

  hfu_bank_queue #(
    .WIDTH(READ_WIDTH),
    .DEPTH(QUEUE_DEPTH)
  ) u_read_queue (
    .clk(gated_clk),
    .reset(reset),
    .push(read_valid),
    .push_data({read_address, read_clear, read_tag}),
    .pop(grant[READ]),
    .head_valid(head_valid[READ]),
    .head_data(read_head),
    .backlog(backlog[READ])
  );

  // ARBITRATION
  hfu_bank_arbiter #(
    .COUNT(6)
  ) u_arbiter (
    .clk(gated_clk),
    .reset(reset),
    .request(head_valid),
    .grant(grant)
  );

  // GRANTED OPERATION
  logic [9:0]  granted_address;
  logic [63:0] granted_value;
  logic [1:0]  granted_clear;
  logic [4:0]  granted_tag;

  always_comb begin
    granted_address = {10{grant[ACCUMULATE]}} & accumulate_head[80:71];
    granted_address |= {10{grant[READ]}} & read_head[16:7];
    granted_value = {64{grant[ACCUMULATE]}} & accumulate_head[63:0];
    granted_clear = {2{grant[ACCUMULATE]}} & accumulate_head[70:69];
    granted_clear |= {2{grant[READ]}} & read_head[6:5];
    granted_tag = {5{grant[ACCUMULATE]}} & accumulate_head[68:64];
    granted_tag |= {5{grant[READ]}} & read_head[4:0];
    for (int s = 0; s < 4; s++) begin
      granted_address |= {10{grant[s]}} & spread_head[s][42:33];
      granted_value[31:0] |= {32{grant[s] && !spread_head[s][32]}} & spread_head[s][31:0];
      granted_value[63:32] |= {32{grant[s] && spread_head[s][32]}} & spread_head[s][31:0];
    end
  end

  // BANK SRAMS
  logic [4:0]  sram_read_enable;
  logic [63:0] sram_read_data [5];
  logic [4:0]  sram_write_enable;
  logic [6:0]  sram_write_address;
  logic [63:0] sram_write_data;

  for (genvar k = 0; k < 5; k++) begin : g_sram
    assign sram_read_enable[k] = (head_valid != '0) && (granted_address[9:7] == 3'(k));

    hfu_bank_sram u_sram (
      .clk(gated_clk),
      .read_enable(sram_read_enable[k]),
      .read_address(granted_address[6:0]),
      .read_data(sram_read_data[k]),
      .write_enable(sram_write_enable[k]),
      .write_address(sram_write_address),
      .write_data(sram_write_data)
    );
  end

  // MEMORY STAGE
  logic [5:0]  memory_source;    // one-hot
  logic        memory_valid;
  logic [9:0]  memory_address;
  logic [63:0] memory_value;
  logic [1:0]  memory_clear;
  logic [4:0]  memory_tag;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      memory_source <= '0;
    end else begin
      memory_source <= grant;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_valid != '0) begin
      memory_address <= granted_address;
      memory_value <= granted_value;
      memory_clear <= granted_clear;
      memory_tag <= granted_tag;
    end
  end

  assign memory_valid = memory_source != '0;
  assign credit = memory_source;

  logic [63:0] selected_read_data;

  always_comb begin
    selected_read_data = '0;
    for (int k = 0; k < 5; k++) begin
      selected_read_data |= {64{memory_address[9:7] == 3'(k)}} & sram_read_data[k];
    end
  end

  // FORWARDING
  // An operation reads the SRAM before the two operations ahead of it have written, and a read of
  // the row being written returns old data. The older result is merged here into the read data,
  // and the newer one is added in the add stage, where a cleared half forwards as zero.
  logic [5:0]  add_source;       // one-hot
  logic        add_valid;
  logic [9:0]  add_address;
  logic [1:0]  add_clear;
  logic [5:0]  result_source;    // one-hot
  logic        result_valid;
  logic [9:0]  result_address;
  logic [1:0]  result_clear;
  logic        match_add;
  logic        match_result;
  logic [63:0] base_data;

  assign match_add = add_valid && (add_address == memory_address);
  assign match_result = result_valid && (result_address == memory_address);

  for (genvar h = 0; h < 2; h++) begin : g_base
    always_comb begin
      if (match_add) begin
        base_data[32*h +: 32] = '0;
      end else if (match_result) begin
        base_data[32*h +: 32] = return_data[32*h +: 32] & ~{32{result_clear[h]}};
      end else begin
        base_data[32*h +: 32] = selected_read_data[32*h +: 32];
      end
    end
  end

  // ADD STAGE
  logic [63:0] add_value;
  logic [4:0]  add_tag;
  logic [63:0] add_base;         // zero when the operation ahead has the same word
  logic [1:0]  take_result;
  logic        add_returns;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      add_source <= '0;
    end else begin
      add_source <= memory_source;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (memory_valid) begin
      add_address <= memory_address;
      add_value <= memory_value;
      add_clear <= memory_clear;
      add_tag <= memory_tag;
      add_base <= base_data;
      take_result <= {2{match_add}} & ~add_clear;
    end
  end

  assign add_valid = add_source != '0;
  assign add_returns = add_source[READ] || (add_source[ACCUMULATE] && (add_clear != '0));

  logic [63:0] operand;
  logic [63:0] sum;
  logic [1:0]  clipped;

  for (genvar h = 0; h < 2; h++) begin : g_half
    assign operand[32*h +: 32] = ({32{take_result[h]}} & return_data[32*h +: 32]) | add_base[32*h +: 32];

    hfu_bank_adder u_adder (
      .augend(operand[32*h +: 32]),
      .addend(add_value[32*h +: 32]),
      .sum(sum[32*h +: 32]),
      .clipped(clipped[h])
    );

    assign sram_write_data[32*h +: 32] = sum[32*h +: 32] & ~{32{add_clear[h] || !ready}};
  end

  // WRITE BACK
  // The clear pass owns the write port until ready, and no request arrives before then.
  logic [6:0] clear_row;

  for (genvar k = 0; k < 5; k++) begin : g_write_enable
    assign sram_write_enable[k] = !ready || (add_valid && (add_address[9:7] == 3'(k)));
  end

  assign sram_write_address = ready ? add_address[6:0] : clear_row;

  // CLEAR AFTER RESET
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      clear_row <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      clear_row <= clear_row + 1'b1;
      ready <= clear_row == 7'd127;
    end
  end

  // RESULT STAGE
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      result_source <= '0;
      return_valid <= 1'b0;
    end else begin
      result_source <= add_source;
      return_valid <= add_returns;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (add_valid) begin
      result_address <= add_address;
      result_clear <= add_clear;
      return_data <= sum;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (add_returns) begin
      return_source <= add_source[READ];
      return_tag <= add_tag;
    end
  end

  assign result_valid = result_source != '0;

  // FLAGS
  // A clip in the same cycle as saturated_clear keeps the flag set, so no clip is lost.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      saturated <= 1'b0;
    end else begin
      saturated <= (saturated && !saturated_clear) || (add_valid && (clipped != '0));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      stall <= 1'b0;
    end else begin
      stall <= ((head_valid & ~grant) | backlog) != '0;
    end
  end

  // The memory stage register is also the credit output, so a pending credit keeps its source busy.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      quiet <= '0;
    end else begin
      quiet <= ~(request_valid | head_valid | memory_source | add_source | result_source);
    end
  end

endmodule
