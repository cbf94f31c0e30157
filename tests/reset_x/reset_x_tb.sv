`timescale 1ns/1ps

module reset_x_tb;

  // Edges after a reset pin falls by which the synchroniser has forced the valid and ready outputs
  // low, and by which the registered reset has also cleared the unforced outputs
  localparam int FORCE_EDGES = 3;
  localparam int KNOWN_EDGES = 4;

  // Core cycles after release for which the ports stay low while the banks clear
  localparam int CLEAR_CYCLES = 128;

  // Core cycles watched after a release
  localparam int WATCH_CYCLES = 400;

  // First APB read after a core release, past the synchroniser, the reset hold and the clear
  localparam int READ_DELAY = 150;

  // Wait states allowed in one APB access
  localparam int ACCESS_WAITS = 4;

  // STATUS reads tried before the core must answer without PSLVERR
  localparam int STATUS_TRIES = 20;

  // CLOCKS
  logic clk = 1'b0;
  logic pclk = 1'b0;

  // Half periods of 455 ps and 454 ps give the 0.909 ns core period at 1 ps resolution.
  always begin
    #0.455 clk = 1'b1;
    #0.454 clk = 1'b0;
  end

  always #5 pclk = !pclk;

  // INPUTS AT IDLE
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [3:0]   spread_valid = '0;
  logic [59:0]  spread_coord = '0;
  logic [127:0] spread_value = '0;
  logic         noc_in_valid = 1'b0;
  logic [135:0] noc_in_flit = '0;
  logic         noc_out_credit_valid = 1'b0;
  logic [2:0]   noc_out_credit_tag = '0;
  logic         drain_ready = 1'b0;
  logic [11:0]  paddr = '0;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'b0;
  logic [31:0]  pwdata = '0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;

  // OUTPUTS
  wire [3:0]   spread_ready;
  wire         noc_in_credit_valid;
  wire [2:0]   noc_in_credit_tag;
  wire         noc_out_valid;
  wire [135:0] noc_out_flit;
  wire         drain_valid;
  wire [255:0] drain_data;
  wire [11:0]  drain_addr;
  wire [31:0]  prdata;
  wire         pready;
  wire         pslverr;
  wire [7:0]   scan_out;

  roslyn_hfu u_dut (
    .spread_valid(spread_valid),
    .spread_ready(spread_ready),
    .spread_coord(spread_coord),
    .spread_value(spread_value),
    .noc_in_valid(noc_in_valid),
    .noc_in_flit(noc_in_flit),
    .noc_in_credit_valid(noc_in_credit_valid),
    .noc_in_credit_tag(noc_in_credit_tag),
    .noc_out_valid(noc_out_valid),
    .noc_out_flit(noc_out_flit),
    .noc_out_credit_valid(noc_out_credit_valid),
    .noc_out_credit_tag(noc_out_credit_tag),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_addr(drain_addr),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // RESULTS
  int      passed = 0;
  int      failed = 0;
  string   phase_name = "power-up reset";
  bit      bad_input = 1'b0;

  // Each kind of failure is printed once and then counted, with the span of times it was seen.
  string   failure_key [$];
  int      failure_count [$];
  realtime failure_first [$];
  realtime failure_last [$];

  task automatic record(input bit ok, input string kind, input string message);
    string key;
    int    found;

    if (ok) begin
      passed++;
      return;
    end

    failed++;
    key = {kind, ", ", phase_name};
    found = -1;
    foreach (failure_key[i]) begin
      if (failure_key[i] == key) begin
        found = i;
      end
    end

    if (found < 0) begin
      $display("FAIL %0t  %s  (%s)", $realtime, message, phase_name);
      failure_key.push_back(key);
      failure_count.push_back(1);
      failure_first.push_back($realtime);
      failure_last.push_back($realtime);
    end else begin
      failure_count[found]++;
      failure_last[found] = $realtime;
    end
  endtask

  task automatic expect_known(input string name, input logic [31:0] value);
    record(!$isunknown(value), {name, " unknown"}, $sformatf("%s is %0b", name, value));
  endtask

  task automatic expect_low(input string name, input logic [31:0] value);
    record(value === 32'd0, {name, " not low in reset"}, $sformatf("%s is %0b in reset", name, value));
  endtask

  // CORE DOMAIN CHECKS
  // Edge counts start at the clk edge that first samples the pin after it changes.
  int core_reset_edges = 0;
  int core_release_edges = 0;
  bit core_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      core_reset_edges = 0;
      core_release_edges++;
    end
  end

  always @(negedge clk) begin
    bit in_reset;

    if (core_reset_edges >= KNOWN_EDGES || bad_input) begin
      core_armed = 1'b1;
    end

    in_reset = (!rst_n && (core_reset_edges >= FORCE_EDGES || bad_input))
               || (rst_n && core_armed && core_release_edges < FORCE_EDGES + CLEAR_CYCLES);

    if (core_armed) begin
      expect_known("spread_ready", spread_ready);
      expect_known("noc_in_credit_valid", noc_in_credit_valid);
      expect_known("noc_in_credit_tag", noc_in_credit_tag);
      expect_known("noc_out_valid", noc_out_valid);
      expect_known("drain_valid", drain_valid);
    end

    if (in_reset) begin
      expect_low("spread_ready", spread_ready);
      expect_low("noc_in_credit_valid", noc_in_credit_valid);
      expect_low("noc_out_valid", noc_out_valid);
      expect_low("drain_valid", drain_valid);
    end
  end

  // APB DOMAIN CHECKS
  int apb_reset_edges = 0;
  int apb_release_edges = 0;
  bit apb_armed = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      apb_release_edges = 0;
    end else begin
      apb_reset_edges = 0;
      apb_release_edges++;
    end
  end

  always @(negedge pclk) begin
    bit in_reset;

    if (apb_reset_edges >= KNOWN_EDGES || bad_input) begin
      apb_armed = 1'b1;
    end

    in_reset = (!presetn && (apb_reset_edges >= FORCE_EDGES || bad_input))
               || (presetn && apb_armed && apb_release_edges < FORCE_EDGES);

    if (apb_armed) begin
      expect_known("pready", pready);
      expect_known("pslverr", pslverr);
      expect_known("prdata", prdata);
    end

    if (in_reset) begin
      expect_low("pready", pready);
      expect_low("pslverr", pslverr);
      expect_low("prdata", prdata);
    end
  end

  // APB READ
  // The slave answers without wait states, except for an access whose setup cycle met its reset,
  // which it decides in the access phase. So the access phase is held until pready, within a bound.
  task automatic apb_read(input logic [11:0] address, input string name, output logic error);
    int waits;

    @(negedge pclk);
    paddr = address;
    pwrite = 1'b0;
    psel = 1'b1;
    penable = 1'b0;

    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1 && waits < ACCESS_WAITS) begin
      @(negedge pclk);
      waits++;
    end

    record(pready === 1'b1, "no pready", $sformatf("no pready in %0d access cycles of a %s read", waits + 1, name));
    expect_known({name, " prdata"}, prdata);
    expect_known({name, " pslverr"}, pslverr);
    error = pready === 1'b1 ? pslverr : 1'b1;

    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  // Reads STATUS until the core answers, then CONTROL.
  task automatic read_registers();
    logic error;
    int   tries;

    tries = 0;
    do begin
      apb_read(12'h004, "STATUS", error);
      tries++;
    end while (error !== 1'b0 && tries < STATUS_TRIES);
    record(error === 1'b0, "STATUS refused", $sformatf("STATUS still answers PSLVERR after %0d reads", tries));
    if (error === 1'b0) begin
      $display("STATUS read accepted at %0t after %0d tries  (%s)", $realtime, tries, phase_name);
    end

    apb_read(12'h000, "CONTROL", error);
    record(error === 1'b0, "CONTROL refused", "CONTROL read answers PSLVERR");
  endtask

  // Waits out the clear when told to, reads the registers and watches the rest of the window.
  task automatic watch(input int read_delay);
    int cycles;

    cycles = 0;
    while (cycles < read_delay) begin
      @(negedge clk);
      cycles++;
    end

    fork
      read_registers();
      begin
        while (cycles < WATCH_CYCLES) begin
          @(negedge clk);
          cycles++;
        end
      end
    join

    record(spread_ready === 4'b1111, "spread_ready low when idle", $sformatf("spread_ready is %b when idle after the clear", spread_ready));
  endtask

  // SEQUENCE
  initial begin
    $timeformat(-9, 3, " ns", 0);
    bad_input = $test$plusargs("bad");

    // Both resets are low from time zero.
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    watch(READ_DELAY);

    // CORE RESET ALONE
    phase_name = "core reset alone";
    @(negedge clk);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    watch(READ_DELAY);

    // APB RESET ALONE
    phase_name = "APB reset alone";
    @(negedge pclk);
    presetn = 1'b0;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    watch(0);

    foreach (failure_key[i]) begin
      $display("SUMMARY %s: %0d times from %0t to %0t", failure_key[i], failure_count[i], failure_first[i], failure_last[i]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

  initial begin
    #20000;
    $display("FAIL time-out at %0t", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish(0);
  end

endmodule
