`timescale 1ns/1ps

module roslyn_hfu_tb;
  import hfu_tb_pkg::*;

  // PORTS
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic [3:0] spread_valid = '0;
  wire [3:0] spread_ready;
  logic [59:0] spread_coord = '0;
  logic [127:0] spread_value = '0;

  logic noc_in_valid = 1'b0;
  logic [135:0] noc_in_flit = '0;
  wire noc_in_credit_valid;
  wire [2:0] noc_in_credit_tag;
  wire noc_out_valid;
  wire [135:0] noc_out_flit;
  logic noc_out_credit_valid = 1'b0;
  logic [2:0] noc_out_credit_tag = '0;

  wire drain_valid;
  logic drain_ready = 1'b0;
  wire [255:0] drain_data;
  wire [11:0] drain_addr;

  logic [11:0] paddr = '0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  roslyn_hfu dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .spread_valid        (spread_valid),
    .spread_ready        (spread_ready),
    .spread_coord        (spread_coord),
    .spread_value        (spread_value),
    .noc_in_valid        (noc_in_valid),
    .noc_in_flit         (noc_in_flit),
    .noc_in_credit_valid (noc_in_credit_valid),
    .noc_in_credit_tag   (noc_in_credit_tag),
    .noc_out_valid       (noc_out_valid),
    .noc_out_flit        (noc_out_flit),
    .noc_out_credit_valid(noc_out_credit_valid),
    .noc_out_credit_tag  (noc_out_credit_tag),
    .drain_valid         (drain_valid),
    .drain_ready         (drain_ready),
    .drain_data          (drain_data),
    .drain_addr          (drain_addr),
    .paddr               (paddr),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  // REGISTER MAP
  localparam bit [11:0] CONTROL = 12'h000;
  localparam bit [11:0] STATUS = 12'h004;
  localparam bit [11:0] COORD_ERRORS = 12'h008;
  localparam bit [11:0] FLIT_DROPS = 12'h00c;
  localparam bit [11:0] PARITY_ERRORS = 12'h010;
  localparam bit [11:0] READ_LATENCY = 12'h014;
  localparam bit [11:0] STALLS = 12'h020;
  localparam bit [11:0] DESCRIPTORS = 12'h100;

  // RUN SETTINGS
  string test_name = "workload";
  int seed = 1;
  real period_ns = 0.909;
  int watchdog_cycles = 30000;
  realtime watchdog_time = 200us;

  // CLOCKS
  initial begin
    int period_ps;
    int high_ps;
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 0.909;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0) clk = 1'b1;
      #(real'(high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // pclk is offset from clk so that the two rarely share an edge. A run
  // can lengthen one low phase to move the pclk edges against clk.
  real pclk_stretch_ns = 0.0;
  int pclk_cycle = 0;

  initial begin
    #3.3;
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #(5.0 + pclk_stretch_ns);
      pclk_stretch_ns = 0.0;
    end
  end

  always @(posedge pclk)
    pclk_cycle++;

  // BENCH STATE
  int cycle = 0;
  int shell[SHELL_POINTS];
  int shell_coordinate[SHELL_POINTS];
  bit [3:0] saturated_expected = '0;
  int coord_errors_expected = 0;
  int flit_drops_expected = 0;
  int parity_errors_expected = 0;
  descriptor_t descriptors[6];             // APB copy
  descriptor_t fold_descriptors[6];        // captured at the start

  // spread streams
  IntQueue spread_coords[4];
  IntQueue spread_values[4];
  int spread_gap_percent = 0;
  bit spread_hold = 1'b0;
  int spread_accepted = 0;
  int last_spread_cycle = 0;
  realtime first_spread_time = 0;
  bit spread_blocked = 1'b0;

  // fold expectations
  IntQueue fold_in[3];
  IntQueue fold_out[3];
  int send_flits[3];
  int receive_flits[3];
  bit [3:0] read_banks[3];                 // banks that each send walk reads
  int credit_base[3];
  bit [11:0] beat_address[$];
  bit [255:0] beat_data[$];
  int grid_expected[GRID_POINTS];
  int grid[GRID_POINTS];
  int fold_epoch = 0;
  bit fold_running = 1'b0;
  bit fold_armed[2];
  int fold_start_cycle = 0;
  int last_beat_cycle = 0;
  realtime last_beat_time = 0;
  int beats_accepted = 0;
  int last_x_in_cycle = 0;
  int first_y_out_cycle = -1;
  realtime first_grant_time[2];
  bit launch_start_write = 1'b1;

  // neighbour settings for the next fold
  int skew_up[3] = '{0, 0, 0};
  int skew_down[3] = '{0, 0, 0};
  bit zero_inbound = 1'b0;
  int parity_flip_phase = -1;
  int parity_flip_index = 0;
  int override_phase[$];
  int override_position[$];
  int override_value[$];
  int slow_gap[3] = '{0, 0, 0};            // largest gap between flits, 0 for full rate
  int slow_pause_index[3] = '{-1, -1, -1};
  int slow_pause_cycles = 0;

  UpstreamNode upstream[$];
  DownstreamNode downstream[$];
  UpstreamNode fold_up[3];
  DownstreamNode fold_down[3];
  DownstreamNode next_down[3];

  // router and network pipes
  flit_t node_flit_fifo[$];
  bit node_flit_stray[$];
  bit [2:0] node_credit_fifo[$];
  flit_t outbound_flit[$];
  int outbound_time[$];
  bit [2:0] grant_tag[$];
  int grant_time[$];

  // node view of credits and flits, by epoch and phase
  int node_credits[2][3];
  int node_sent[2][3];
  int node_granted[2][3];
  int node_flits_in[2][3];
  bit flit_seen[2][1024];

  // drain
  int drain_stall_percent = 0;
  bit drain_hold = 1'b0;
  int drain_hold_after = -1;               // beats accepted before drain_hold is set
  int drain_hold_cycle = 0;
  bit spread_ready_reported = 1'b0;

  // reset tracking
  int core_reset_edges = -1;
  int core_release_edges = 1000000;
  int apb_reset_edges = -1;
  bit monitors_armed = 1'b0;
  bit apb_allow_wait = 1'b0;

  // last taken CONTROL write
  int command_cycle = -1000;               // decision cycle of the last START or CLEAR
  bit control_epoch = 1'b0;

  // ERROR EXIT
  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", error_count);
    $finish;
  endtask

  always @(posedge clk)
    if (error_count >= 20) begin
      $display("too many errors, stopping");
      finish_bench();
    end

  // CLEAR REFERENCE
  task automatic clear_node_view();
    for (int e = 0; e < 2; e++) begin
      for (int p = 0; p < 3; p++) begin
        node_credits[e][p] = 0;
        node_sent[e][p] = 0;
        node_granted[e][p] = 0;
        node_flits_in[e][p] = 0;
      end
      for (int n = 0; n < 1024; n++)
        flit_seen[e][n] = 1'b0;
    end
  endtask

  task automatic clear_core_reference();
    for (int i = 0; i < SHELL_POINTS; i++)
      shell[i] = 0;
    saturated_expected = '0;
    coord_errors_expected = 0;
    flit_drops_expected = 0;
    parity_errors_expected = 0;
    clear_node_view();
  endtask

  // REFERENCE SPREAD
  task automatic reference_spread(int coord, int value);
    int index;
    bit clipped;
    index = coord_index(coord);
    if (index < 0) begin
      coord_errors_expected++;
      return;
    end
    shell[index] = saturating_add(shell[index], value, clipped);
    if (clipped)
      saturated_expected[index_bank(index)] = 1'b1;
  endtask

  // REFERENCE FOLD
  task automatic compute_reference();
    int points[$];
    int index;
    int x;
    int y;
    int z;
    int key;
    int beat;
    bit clipped;
    int beat_of_key[int];

    for (int g = 0; g < GRID_POINTS; g++) begin
      grid_expected[g] = 0;
      grid[g] = 0;
    end
    beat_address.delete();
    beat_data.delete();

    for (int p = 0; p < 3; p++) begin
      walk(fold_descriptors[2 * p], points);
      fold_out[p].clear();
      foreach (points[j]) begin
        index = coord_index(points[j]);
        if (index < 0) begin
          fold_out[p].push(0);
        end else begin
          fold_out[p].push(shell[index]);
          shell[index] = 0;
        end
      end

      walk(fold_descriptors[2 * p + 1], points);
      beat_of_key.delete();
      foreach (points[j]) begin
        index = coord_index(points[j]);
        if (index < 0)
          continue;
        shell[index] = saturating_add(shell[index], fold_in[p].at(j), clipped);
        if (clipped)
          saturated_expected[index_bank(index)] = 1'b1;
        x = coord_x(points[j]);
        y = coord_y(points[j]);
        z = coord_z(points[j]);
        if (final_phase(x, y, z) != p)
          continue;
        key = (x << 5) | (y << 1) | (z >> 3);
        if (!beat_of_key.exists(key)) begin
          beat_of_key[key] = beat_address.size();
          beat_address.push_back(12'((x << 8) | (y << 4) | (z & 8)));
          beat_data.push_back('0);
        end
        beat = beat_of_key[key];
        beat_data[beat][32 * (z & 7) +: 32] = shell[index];
        grid_expected[(x << 8) | (y << 4) | z] += shell[index];
        shell[index] = 0;
      end
    end
  endtask

  task automatic walk_sizes();
    int points[$];
    int base;
    base = 0;
    for (int p = 0; p < 3; p++) begin
      walk(fold_descriptors[2 * p], points);
      send_flits[p] = (points.size() + 3) / 4;
      read_banks[p] = '0;
      foreach (points[j])
        if (coord_index(points[j]) >= 0)
          read_banks[p][index_bank(coord_index(points[j]))] = 1'b1;
      walk(fold_descriptors[2 * p + 1], points);
      receive_flits[p] = (points.size() + 3) / 4;
      credit_base[p] = base;
      base += receive_flits[p];
    end
  endtask

  // RANDOM DATA
  function automatic int random_value();
    return int'($urandom_range(32'h0020_0000)) - 32'h0010_0000;
  endfunction

  function automatic int random_shell_coord();
    return shell_coordinate[$urandom_range(SHELL_POINTS - 1)];
  endfunction

  // CYCLE PROCESS
  always @(posedge clk) begin
    flit_t flit;
    bit [2:0] tag;
    int e;
    int p;
    int n;
    int coord;
    int value;
    bit node_live;
    bit found;

    cycle++;
    current_cycle = cycle;
    current_ns = $realtime;

    // core reset window
    if (!rst_n) begin
      if (core_reset_edges < 0)
        core_reset_edges = 0;
      if (monitors_armed && core_reset_edges >= 3 && (spread_ready != 0 || noc_out_valid || noc_in_credit_valid || drain_valid))
        bench_error($sformatf("core outputs not idle %0d edges into reset: spread_ready %b noc_out_valid %b noc_in_credit_valid %b drain_valid %b",
                              core_reset_edges, spread_ready, noc_out_valid, noc_in_credit_valid, drain_valid));
      core_reset_edges++;
      core_release_edges = 0;
    end else begin
      if (core_reset_edges >= 0) begin
        core_reset_edges = -1;
        clear_core_reference();
      end
      if (monitors_armed && core_release_edges < 128 && spread_ready != 0)
        bench_error($sformatf("spread_ready %b only %0d cycles after rst_n release", spread_ready, core_release_edges));
      core_release_edges++;
    end
    node_live = rst_n && core_release_edges > 140;

    // spread handshakes
    for (int s = 0; s < 4; s++) begin
      if (spread_valid[s] && spread_ready[s]) begin
        coord = spread_coord[15 * s +: 15];
        value = spread_value[32 * s +: 32];
        if (spread_coords[s].size() > 0) begin
          void'(spread_coords[s].pop());
          void'(spread_values[s].pop());
        end
        reference_spread(coord, value);
        if (spread_accepted == 0)
          first_spread_time = $realtime;
        spread_accepted++;
        last_spread_cycle = cycle;
      end
    end

    // outbound flits, dropped while the neighbours are flushed
    if (noc_out_valid && rst_n) begin
      flit = noc_out_flit;
      e = flit[130];
      p = flit[129:128];
      if (p > 2) begin
        bench_error($sformatf("outbound flit with phase %0d", p));
      end else begin
        if (node_credits[e][p] <= node_sent[e][p])
          bench_error($sformatf("phase %0d epoch %0d flit sent with no credit (%0d credits, %0d sent)", p, e, node_credits[e][p], node_sent[e][p]));
        node_sent[e][p]++;
        if (p == 1 && e == fold_epoch && first_y_out_cycle < 0)
          first_y_out_cycle = cycle;
        outbound_flit.push_back(flit);
        outbound_time.push_back(cycle + NETWORK_CYCLES);
      end
    end

    // credits granted by this node
    if (noc_in_credit_valid && rst_n) begin
      tag = noc_in_credit_tag;
      e = tag[2];
      p = tag[1:0];
      if (p > 2 || !fold_armed[e]) begin
        bench_error($sformatf("credit tag %b granted with no fold of that epoch started", tag));
      end else begin
        for (int q = 0; q < p; q++)
          if (node_granted[e][q] != receive_flits[q])
            bench_error($sformatf("phase %0d credit granted after only %0d of %0d phase %0d credits", p, node_granted[e][q], receive_flits[q], q));
        n = credit_base[p] + node_granted[e][p];
        if (node_granted[e][0] + node_granted[e][1] + node_granted[e][2] == 0)
          first_grant_time[e] = $realtime;
        if (node_granted[e][p] >= receive_flits[p])
          bench_error($sformatf("phase %0d credit beyond the %0d of the phase", p, receive_flits[p]));
        else if (n >= SLOTS && !flit_seen[e][n - SLOTS])
          bench_error($sformatf("credit %0d granted before the flit of credit %0d arrived", n, n - SLOTS));
        node_granted[e][p]++;
        grant_tag.push_back(tag);
        grant_time.push_back(cycle + NETWORK_CYCLES);
      end
    end

    // deliver to the neighbours
    while (outbound_time.size() > 0 && outbound_time[0] <= cycle) begin
      flit = outbound_flit.pop_front();
      void'(outbound_time.pop_front());
      found = 1'b0;
      foreach (downstream[i]) begin
        if (!found && !downstream[i].aborted && downstream[i].phase == flit[129:128] && downstream[i].epoch == flit[130]
            && downstream[i].received < downstream[i].total) begin
          downstream[i].receive(flit, cycle);
          found = 1'b1;
        end
      end
      if (!found)
        bench_error($sformatf("flit %h reached no neighbour expecting it", flit));
    end
    while (grant_time.size() > 0 && grant_time[0] <= cycle) begin
      tag = grant_tag.pop_front();
      void'(grant_time.pop_front());
      found = 1'b0;
      foreach (upstream[i]) begin
        if (!found && !upstream[i].aborted && upstream[i].phase == tag[1:0] && upstream[i].epoch == tag[2]
            && upstream[i].credits < upstream[i].flit_count()) begin
          upstream[i].take_credit(cycle);
          found = 1'b1;
        end
      end
      if (!found)
        bench_error($sformatf("credit tag %b reached no neighbour", tag));
    end

    // neighbours
    foreach (upstream[i]) begin
      upstream[i].step(cycle);
      while (upstream[i].arrival(cycle)) begin
        node_flit_fifo.push_back(upstream[i].pop_arrival());
        node_flit_stray.push_back(1'b0);
      end
    end
    foreach (downstream[i]) begin
      downstream[i].step(cycle);
      while (downstream[i].arrival(cycle)) begin
        downstream[i].pop_arrival();
        node_credit_fifo.push_back({downstream[i].epoch[0], downstream[i].phase[1:0]});
      end
    end
    for (int i = upstream.size() - 1; i >= 0; i--)
      if (upstream[i].finished())
        upstream.delete(i);
    for (int i = downstream.size() - 1; i >= 0; i--)
      if (downstream[i].finished())
        downstream.delete(i);

    // router towards this node, one flit and one credit a cycle
    if (node_flit_fifo.size() > 0) begin
      flit = node_flit_fifo.pop_front();
      if (!node_flit_stray.pop_front() && node_live && fold_running && flit[130] == fold_epoch) begin
        e = flit[130];
        p = flit[129:128];
        flit_seen[e][credit_base[p] + node_flits_in[e][p]] = 1'b1;
        node_flits_in[e][p]++;
        if (p == 0)
          last_x_in_cycle = cycle;
      end
      noc_in_valid <= 1'b1;
      noc_in_flit <= flit;
    end else begin
      noc_in_valid <= 1'b0;
      noc_in_flit <= '0;
    end
    if (node_credit_fifo.size() > 0) begin
      tag = node_credit_fifo.pop_front();
      if (node_live)
        node_credits[tag[2]][tag[1:0]]++;
      noc_out_credit_valid <= 1'b1;
      noc_out_credit_tag <= tag;
    end else begin
      noc_out_credit_valid <= 1'b0;
      noc_out_credit_tag <= '0;
    end

    // drain
    if (drain_valid && !fold_running && monitors_armed && rst_n)
      bench_error("drain_valid with no fold running");
    if (drain_valid && drain_ready && rst_n) begin
      if (beat_address.size() == 0) begin
        bench_error($sformatf("unexpected drain beat at %h", drain_addr));
      end else begin
        if (drain_addr !== beat_address[0] || drain_data !== beat_data[0])
          bench_error($sformatf("drain beat %0d: address %h data %h, expected %h %h",
                                beats_accepted, drain_addr, drain_data, beat_address[0], beat_data[0]));
        void'(beat_address.pop_front());
        void'(beat_data.pop_front());
      end
      for (int k = 0; k < 8; k++)
        grid[drain_addr + k] += drain_data[32 * k +: 32];
      beats_accepted++;
      last_beat_cycle = cycle;
      last_beat_time = $realtime;
    end
    if (drain_hold_after >= 0 && beats_accepted == drain_hold_after) begin
      drain_hold = 1'b1;
      drain_hold_after = -1;
      drain_hold_cycle = cycle;
    end
    drain_ready <= !drain_hold && ($urandom_range(99) >= drain_stall_percent);
    if (spread_blocked && node_done())
      spread_blocked = 1'b0;

    // first cycle of each stretch only
    if (monitors_armed && spread_blocked && spread_ready != 0) begin
      if (!spread_ready_reported)
        bench_error($sformatf("spread_ready %b during a fold", spread_ready));
      spread_ready_reported = 1'b1;
    end else begin
      spread_ready_reported = 1'b0;
    end

    // spread offers
    for (int s = 0; s < 4; s++) begin
      if (!spread_hold && spread_coords[s].size() > 0 && $urandom_range(99) >= spread_gap_percent) begin
        spread_valid[s] <= 1'b1;
        spread_coord[15 * s +: 15] <= 15'(spread_coords[s].at(0));
        spread_value[32 * s +: 32] <= spread_values[s].at(0);
      end else begin
        spread_valid[s] <= 1'b0;
      end
    end
  end

  // APB RESET WINDOW
  always @(posedge pclk) begin
    if (!presetn) begin
      if (apb_reset_edges < 0)
        apb_reset_edges = 0;
      if (monitors_armed && apb_reset_edges >= 3 && (pready || pslverr || prdata != 0))
        bench_error($sformatf("APB outputs not low in reset: pready %b pslverr %b prdata %h", pready, pslverr, prdata));
      apb_reset_edges++;
      control_epoch = 1'b0;
    end else begin
      apb_reset_edges = -1;
    end
  end

  // EDGE ALIGNMENT
  realtime clk_edge_time = -1.0;
  realtime pclk_edge_time = -1.0;
  realtime reset_change_time = -1.0;       // set by the reset tasks

  always @(posedge clk)
    clk_edge_time = $realtime;

  always @(posedge pclk)
    pclk_edge_time = $realtime;

  // With test_mode high the resets bypass their synchronisers, so the
  // forced outputs may fall together with rst_n or presetn.
  function automatic bit direct_reset_change();
    return test_mode && $realtime == reset_change_time;
  endfunction

  always @(spread_ready or noc_out_valid or noc_in_credit_valid or drain_valid)
    if (monitors_armed && $realtime != clk_edge_time && !direct_reset_change())
      bench_error($sformatf("core valid or ready changed between clk edges: spread_ready %b noc_out_valid %b noc_in_credit_valid %b drain_valid %b",
                            spread_ready, noc_out_valid, noc_in_credit_valid, drain_valid));

  always @(pready or pslverr or prdata)
    if (monitors_armed && $realtime != pclk_edge_time && !direct_reset_change())
      bench_error("APB output changed between pclk edges");

  // WATCHDOG
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      bench_error($sformatf("watchdog: %0d cycles", cycle));
      finish_bench();
    end

  initial begin
    #200us;
    while ($realtime < watchdog_time)
      #10us;
    bench_error("watchdog: simulation time");
    finish_bench();
  end

`ifdef HFU_LINK_RACE
  // LINK RACE PROBES
  // Only the link_race run looks inside the design, so it is built only with
  // HFU_LINK_RACE defined, on the RTL (tests/link_race/run.sh), and never on a
  // netlist. The core's command receive and the APB side's status capture
  // are watched while a reset link request crosses one edge late.
  bit command_watch = 1'b0;
  bit command_race_seen = 1'b0;
  bit command_sync_previous;
  bit watched_epoch;
  bit spread_ready_dropped;
  bit status_watch = 1'b0;
  bit status_race_seen = 1'b0;
  bit status_sync_previous;

  always @(posedge clk)
    if (command_watch) begin
      if (command_sync_previous && !dut.u_core_control.u_command_sync.second_stage && !dut.u_core_control.u_link.peer_request_sync)
        command_race_seen = 1'b1;
      command_sync_previous = dut.u_core_control.u_command_sync.second_stage;

      if (dut.u_core_control.command_receive)
        bench_error($sformatf("core received a command (start %b, epoch %b, clear %b) with none written since the APB reset",
                              dut.u_core_control.command_start, dut.u_core_control.command_epoch, dut.u_core_control.command_clear));
      if (dut.u_core_control.fold_start)
        bench_error("fold started after the APB reset with no start written");
      if (dut.u_core_control.saturated_clear)
        bench_error("bank flags cleared after the APB reset with no clear written");
      if (dut.u_core_control.fold_epoch !== watched_epoch) begin
        bench_error($sformatf("core epoch changed to %b after the APB reset", dut.u_core_control.fold_epoch));
        watched_epoch = dut.u_core_control.fold_epoch;
      end
      if (spread_ready != 4'hf && !spread_ready_dropped) begin
        bench_error($sformatf("spread_ready %b after the APB reset with no start written", spread_ready));
        spread_ready_dropped = 1'b1;
      end
    end

  // The window closes once the APB end is held clear, since nothing can be
  // captured after that.
  always @(posedge pclk)
    if (status_watch) begin
      if (status_sync_previous && !dut.u_apb.u_status_sync.second_stage && !dut.u_apb.u_link.peer_request_sync)
        status_race_seen = 1'b1;
      status_sync_previous = dut.u_apb.u_status_sync.second_stage;

      if (dut.u_apb.status_capture && !dut.u_apb.status_toggle_sync)
        bench_error("APB side took the status toggle edge made by the core reset, a snapshot from before the reset");
      if (dut.u_apb.crossing_clear)
        status_watch = 1'b0;
    end
`endif

  // APB DRIVER
  // Accesses are queued to one driver process. A call is then only a few
  // statements wherever it is inlined, which keeps the build short.
  bit apb_request_write[$];
  int apb_request_gap[$];                  // idle pclk cycles after the previous access phase, -1 for none planned
  bit apb_request_retry[$];                // repeated at once while refused
  bit [11:0] apb_request_address[$];
  bit [31:0] apb_request_data[$];
  bit [31:0] apb_reply_data[int];
  bit apb_reply_error[int];
  int apb_reply_cycle[int];                // pclk cycle in which the transfer was decided
  realtime apb_reply_time[int];
  int apb_reply_first_cycle[int];          // first try of a repeated transfer
  int apb_reply_refusals[int];
  int apb_requested = 0;
  int apb_completed = 0;

  function automatic int apb_post(bit write, bit [11:0] address, bit [31:0] wdata, int gap = -1, bit retry = 1'b0);
    int ticket;
    ticket = apb_requested;
    apb_requested++;
    apb_request_gap.push_back(gap);
    apb_request_retry.push_back(retry);
    apb_request_address.push_back(address);
    apb_request_data.push_back(wdata);
    apb_request_write.push_back(write);
    return ticket;
  endfunction

  task automatic apb_wait(int ticket, output bit [31:0] rdata, output bit error);
    wait (apb_completed > ticket);
    rdata = apb_reply_data[ticket];
    error = apb_reply_error[ticket];
  endtask

  task automatic apb_access(bit write, bit [11:0] address, bit [31:0] wdata, output bit [31:0] rdata, output bit error);
    int ticket;
    ticket = apb_post(write, address, wdata);
    apb_wait(ticket, rdata, error);
  endtask

  // Inputs are driven 1 ns after the pclk edge. Verilator lets a process
  // that resumes on an edge update its nonblocking assignments before the
  // design's flip-flops sample that same edge.
  initial begin
    int waits;
    int gap;
    bit retry;
    bit [11:0] address;
    bit [31:0] wdata;
    bit write;
    int ticket;
    forever begin
      @(posedge pclk);
      if (apb_request_write.size() > 0) begin
        #1;
        gap = 0;
        void'(apb_request_gap.pop_front());
        do begin
          repeat (gap) @(posedge pclk);
          if (gap > 0)
            #1;
          retry = apb_request_retry.pop_front();
          address = apb_request_address.pop_front();
          write = apb_request_write.pop_front();
          wdata = apb_request_data.pop_front();
          ticket = apb_completed;
          apb_reply_refusals[ticket] = 0;
          apb_reply_first_cycle[ticket] = -1;

          // a refused try is repeated with its setup phase right after it
          do begin
            psel = 1'b1;
            penable = 1'b0;
            pwrite = write;
            paddr = address;
            pwdata = wdata;
            @(posedge pclk);
            #1;
            penable = 1'b1;
            apb_reply_cycle[ticket] = pclk_cycle;
            apb_reply_time[ticket] = pclk_edge_time;
            if (apb_reply_first_cycle[ticket] < 0)
              apb_reply_first_cycle[ticket] = pclk_cycle;
            @(posedge pclk);
            waits = 0;
            while (!pready && waits < 16) begin
              waits++;
              @(posedge pclk);
            end
            if (!pready)
              bench_error($sformatf("APB access to %h never completed", address));
            else if (waits > 0 && !apb_allow_wait)
              bench_error($sformatf("APB access to %h took %0d wait states", address, waits));
            apb_reply_data[ticket] = prdata;
            apb_reply_error[ticket] = pslverr;
            if (pslverr)
              apb_reply_refusals[ticket]++;
            #1;
            psel = 1'b0;
            penable = 1'b0;
            pwrite = 1'b0;
          end while (retry && apb_reply_error[ticket] && apb_reply_refusals[ticket] < 16);

          if (write && address == CONTROL && !apb_reply_error[ticket]) begin
            control_epoch = wdata[1];
            if (wdata[0] || wdata[2])
              command_cycle = apb_reply_cycle[ticket];
          end
          apb_completed++;
          gap = -1;
          if (apb_request_gap.size() > 0 && apb_request_gap[0] >= 0)
            gap = apb_request_gap.pop_front();
        end while (gap >= 0);
      end
    end
  end

  task automatic apb_write(bit [11:0] address, bit [31:0] data);
    bit [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (error)
      bench_error($sformatf("APB write %h to %h: PSLVERR", data, address));
  endtask

  task automatic apb_write_refused(bit [11:0] address, bit [31:0] data, string what);
    bit [31:0] unused;
    bit error;
    apb_access(1'b1, address, data, unused, error);
    if (!error)
      bench_error($sformatf("%s: write %h to %h completed without PSLVERR", what, data, address));
  endtask

  task automatic apb_read(bit [11:0] address, output bit [31:0] data);
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error)
      bench_error($sformatf("APB read of %h: PSLVERR", address));
  endtask

  task automatic apb_read_refused(bit [11:0] address, string what);
    bit [31:0] data;
    bit error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (!error)
      bench_error($sformatf("%s: read of %h completed without PSLVERR", what, address));
  endtask

  task automatic apb_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask, string what);
    bit [31:0] data;
    apb_read(address, data);
    if ((data & mask) !== (expected & mask))
      bench_error($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic write_descriptors(descriptor_t values[6]);
    for (int n = 0; n < 6; n++) begin
      for (int w = 0; w < 4; w++)
        apb_write(DESCRIPTORS + 12'(16 * n + 4 * w), descriptor_register(values[n], w));
      descriptors[n] = values[n];
    end
  endtask

  task automatic check_descriptors(string what);
    for (int n = 0; n < 6; n++)
      for (int w = 0; w < 4; w++)
        apb_expect(DESCRIPTORS + 12'(16 * n + 4 * w), descriptor_register(descriptors[n], w), 32'hffff_ffff, what);
  endtask

  // Counters are read ten pclk cycles after the last event, which covers
  // the age of the status snapshot.
  task automatic check_counters(string what);
    repeat (10) @(posedge pclk);
    apb_expect(COORD_ERRORS, coord_errors_expected, 32'h0000_ffff, {what, " COORD_ERRORS"});
    apb_expect(FLIT_DROPS, flit_drops_expected, 32'h0000_ffff, {what, " FLIT_DROPS"});
    apb_expect(PARITY_ERRORS, parity_errors_expected, 32'h0000_ffff, {what, " PARITY_ERRORS"});
    apb_expect(STATUS, {20'd0, saturated_expected, 8'd0}, 32'h0000_0f00, {what, " STATUS.SATURATED"});
  endtask

  // CONTROL COMMANDS
  // A CONTROL write is refused until a status snapshot taken after the
  // previous command has reached the APB side. The window is the longest
  // refusal that command_race measured.
  localparam int COMMAND_WINDOW = 8;       // pclk cycles after a command in which a write may be refused

  task automatic wait_command_window();
    while (pclk_cycle < command_cycle + COMMAND_WINDOW) begin
      @(posedge pclk);
      #2;
    end
  endtask

  // A command that the bench needs is repeated while refused. A refusal
  // must fall inside the window of the previous command and leave EPOCH,
  // BUSY and spread_ready as they were.
  task automatic control_command(bit [31:0] data, string what);
    int ticket;
    int tries;
    int offset;
    bit [3:0] ready;
    bit error;
    tries = 0;
    error = 1'b1;
    while (error && tries < 8) begin
      ready = spread_ready;
      ticket = apb_post(1'b1, CONTROL, data);
      wait (apb_completed > ticket);
      error = apb_reply_error[ticket];
      tries++;
      if (error) begin
        offset = apb_reply_cycle[ticket] - command_cycle;
        if (offset > COMMAND_WINDOW)
          bench_error($sformatf("%s: CONTROL write %h refused %0d pclk cycles after the previous command", what, data, offset));
        apb_expect(CONTROL, 32'(control_epoch) << 1, 32'h7, {what, ": CONTROL after a refused write"});
        apb_expect(STATUS, 32'h0, 32'h1, {what, ": STATUS.BUSY after a refused write"});
        if (ready == 4'hf && spread_ready != 4'hf && spread_waiting() == 0)
          bench_error($sformatf("%s: spread_ready %b after a refused write", what, spread_ready));
      end
    end
    if (error)
      bench_error($sformatf("%s: CONTROL write %h still refused after %0d tries", what, data, tries));
  endtask

  // The CLEAR has reached the core once the next command can be taken.
  task automatic clear_flags();
    control_command(32'h4 | (fold_epoch << 1), "CONTROL.CLEAR");
    saturated_expected = '0;
    coord_errors_expected = 0;
    flit_drops_expected = 0;
    parity_errors_expected = 0;
    wait_command_window();
  endtask

  // WAITS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_spread_ready(string what);
    int limit;
    limit = cycle + 600;
    while (spread_ready != 4'hf && cycle < limit)
      @(posedge clk);
    if (spread_ready != 4'hf)
      bench_error($sformatf("%s: spread_ready still %b", what, spread_ready));
  endtask

  task automatic wait_spread_empty(int timeout);
    int limit;
    limit = cycle + timeout;
    while (cycle < limit && spread_waiting() > 0)
      @(posedge clk);
    if (spread_waiting() > 0)
      bench_error("spread points still waiting at the time-out");
  endtask

  // SPREAD QUEUES
  function automatic int spread_waiting();
    return spread_coords[0].size() + spread_coords[1].size() + spread_coords[2].size() + spread_coords[3].size();
  endfunction

  task automatic queue_point(int stream, int coord, int value);
    spread_coords[stream].push(coord);
    spread_values[stream].push(value);
  endtask

  task automatic queue_random_points(int count);
    for (int i = 0; i < count; i++)
      queue_point(i % 4, random_shell_coord(), random_value());
  endtask

  // Charges near the faces with their 4 x 4 x 4 stencils, which reach
  // planes 16 to 18. Interior stencil points are left out except for a few.
  task automatic queue_charges(int target_points, int interior_points);
    int stencil_points;
    int base[3];
    int stream;
    int total;
    int interior;
    int r;
    int coord;
    stencil_points = 64;
    stream = 0;
    total = 0;
    interior = 0;
    while (total < target_points) begin
      for (int a = 0; a < 3; a++) begin
        r = $urandom_range(99);
        if (r < 35)
          base[a] = $urandom_range(15, 12);
        else if (r < 70)
          base[a] = $urandom_range(2, 0);
        else
          base[a] = $urandom_range(15, 0);
      end
      for (int k = 0; k < stencil_points; k++) begin
        coord = make_coord(base[0] + k / 16, base[1] + (k / 4) % 4, base[2] + k % 4);
        if (coord_index(coord) >= 0) begin
          queue_point(stream, coord, random_value());
          total++;
        end else if (interior < interior_points && $urandom_range(9) == 0) begin
          queue_point(stream, coord, random_value());
          interior++;
        end
      end
      stream = (stream + 1) % 4;
    end
    while (interior < interior_points) begin
      queue_point(interior % 4, make_coord(19 + interior % 13, interior % 19, 5), random_value());
      interior++;
    end
  endtask

  // FOLD
  task automatic early_downstream(int phase, int epoch);
    int points[$];
    next_down[phase] = new($sformatf("+%s neighbour", phase == 0 ? "x" : phase == 1 ? "y" : "z"), phase, epoch, cycle, 0, 0);
    walk(descriptors[2 * phase], points);
    next_down[phase].total = (points.size() + 3) / 4;
    set_downstream_offsets(next_down[phase]);
    downstream.push_back(next_down[phase]);
  endtask

  // Offsets stand for a neighbour that runs the same fold: phase y and z
  // credits wait for its own earlier phases, which share its 64 slots.
  function automatic void set_downstream_offsets(DownstreamNode node);
    case (node.phase)
      0: begin node.grant_offset = 1; node.consume_offset = 2; end
      1: begin node.grant_offset = 260; node.consume_offset = 330; end
      default: begin node.grant_offset = 550; node.consume_offset = 625; end
    endcase
  endfunction

  task automatic early_next_fold(int epoch);
    fork
      begin
        while (fold_down[0].received < fold_down[0].total)
          @(posedge clk);
        early_downstream(0, epoch);
        while (fold_down[1].received < fold_down[1].total)
          @(posedge clk);
        early_downstream(1, epoch);
      end
    join_none
  endtask

  task automatic run_launch(int epoch);
    int lead;
    int planned;
    int points[$];
    int ready_offset[3];
    string names[3];
    ready_offset = '{12, 340, 633};
    names = '{"x", "y", "z"};

    lead = 0;
    for (int p = 0; p < 3; p++)
      if (next_down[p] == null && -skew_down[p] > lead)
        lead = -skew_down[p];
    planned = cycle + lead;
    fold_descriptors = descriptors;
    walk_sizes();

    // upstream senders with their slab values
    for (int p = 0; p < 3; p++) begin
      walk(fold_descriptors[2 * p + 1], points);
      fold_in[p].clear();
      foreach (points[j])
        fold_in[p].push(zero_inbound ? 0 : random_value());
      foreach (override_phase[i])
        if (override_phase[i] == p)
          fold_in[p].set(override_position[i], override_value[i]);
      fold_up[p] = new({"-", names[p], " neighbour"}, p, epoch, planned + skew_up[p], ready_offset[p]);
      fold_up[p].load(fold_in[p]);
      if (slow_gap[p] > 0) begin
        fold_up[p].gap_min = 2;
        fold_up[p].gap_max = slow_gap[p];
        fold_up[p].pause_index = slow_pause_index[p];
        fold_up[p].pause_cycles = slow_pause_cycles;
      end
      if (parity_flip_phase == p)
        fold_up[p].parity_flip_index = parity_flip_index;
      upstream.push_back(fold_up[p]);
    end

    // downstream receivers
    for (int p = 0; p < 3; p++) begin
      if (next_down[p] != null) begin
        fold_down[p] = next_down[p];
        next_down[p] = null;
        if (fold_down[p].epoch != epoch)
          bench_error("early neighbour has another epoch");
      end else begin
        fold_down[p] = new({"+", names[p], " neighbour"}, p, epoch, planned + skew_down[p], 0, 0);
        fold_down[p].total = send_flits[p];
        set_downstream_offsets(fold_down[p]);
        downstream.push_back(fold_down[p]);
      end
    end

    while (cycle < planned)
      @(posedge clk);

    // reference at the start
    compute_reference();
    for (int p = 0; p < 3; p++)
      fold_down[p].expect_values(fold_out[p]);
    for (int e = 0; e < 2; e++)
      if (e != epoch)
        for (int p = 0; p < 3; p++) begin
          node_credits[e][p] = 0;
          node_sent[e][p] = 0;
        end
    for (int p = 0; p < 3; p++) begin
      node_granted[epoch][p] = 0;
      node_flits_in[epoch][p] = 0;
    end
    for (int n = 0; n < 1024; n++)
      flit_seen[epoch][n] = 1'b0;

    fold_epoch = epoch;
    fold_armed[epoch] = 1'b1;
    fold_running = 1'b1;
    first_y_out_cycle = -1;
    last_x_in_cycle = 0;
    beats_accepted = 0;
    fold_start_cycle = cycle;
    if (launch_start_write) begin
      control_command(32'h1 | (epoch << 1), "START");
      block_spread_later();
    end
  endtask

  task automatic block_spread_later();
    fork
      begin
        wait_cycles(16);
        if (fold_running)
          spread_blocked = 1'b1;
      end
    join_none
  endtask

  function automatic bit fold_traffic_done();
    for (int p = 0; p < 3; p++) begin
      if (fold_down[p].received < fold_down[p].total)
        return 1'b0;
      if (!fold_up[p].all_delivered())
        return 1'b0;
    end
    return beat_address.size() == 0;
  endfunction

  // Done as the node sees it: its last flit has left and every inbound
  // flit and drain beat has passed its ports.
  function automatic bit node_done();
    for (int p = 0; p < 3; p++)
      if (node_sent[fold_epoch][p] != send_flits[p] || !fold_up[p].all_delivered())
        return 1'b0;
    return node_flit_fifo.size() == 0 && beat_address.size() == 0;
  endfunction

  task automatic report_fold_state();
    for (int p = 0; p < 3; p++) begin
      $display("  %s: credits granted %0d, flits received %0d of %0d", fold_down[p].name,
               fold_down[p].granted, fold_down[p].received, fold_down[p].total);
      $display("  %s: credits received %0d, flits sent %0d of %0d", fold_up[p].name,
               fold_up[p].credits, fold_up[p].sent, fold_up[p].flit_count());
    end
    $display("  drain beats accepted %0d, still expected %0d", beats_accepted, beat_address.size());
  endtask

  task automatic run_finish(int timeout, string what);
    int limit;
    bit [31:0] status;
    int reads;
    int mismatches;

    limit = cycle + timeout;
    while (!fold_traffic_done() && cycle < limit)
      @(posedge clk);
    if (!fold_traffic_done()) begin
      bench_error($sformatf("%s: fold not finished %0d cycles after its start", what, cycle - fold_start_cycle));
      report_fold_state();
    end

    // done as seen over APB
    reads = 0;
    status = 32'h1;
    while (reads < 40 && (status[0] || !status[1])) begin
      apb_read(STATUS, status);
      reads++;
    end
    if (status[0] || !status[1])
      bench_error($sformatf("%s: STATUS %h after the fold, expected BUSY low and DONE high", what, status));
    spread_blocked = 1'b0;
    fold_running = 1'b0;
    wait_cycles(8);
    if (spread_ready != 4'hf)
      bench_error($sformatf("%s: spread_ready %b after the fold", what, spread_ready));
    fold_armed[fold_epoch] = 1'b0;

    // grid memory and shell
    mismatches = 0;
    for (int g = 0; g < GRID_POINTS; g++)
      if (grid[g] != grid_expected[g]) begin
        mismatches++;
        if (mismatches <= 3)
          bench_error($sformatf("%s: grid point %h holds %h, expected %h", what, g, grid[g], grid_expected[g]));
      end
    for (int i = 0; i < SHELL_POINTS; i++)
      if (shell[i] != 0)
        bench_error($sformatf("reference shell point %0d not cleared by the walks", i));
    for (int p = 0; p < 3; p++) begin
      if (node_granted[fold_epoch][p] != receive_flits[p])
        bench_error($sformatf("%s: %0d phase %0d credits granted, expected %0d", what, node_granted[fold_epoch][p], p, receive_flits[p]));
      if (node_sent[fold_epoch][p] != send_flits[p])
        bench_error($sformatf("%s: %0d phase %0d flits sent, expected %0d", what, node_sent[fold_epoch][p], p, send_flits[p]));
    end
    check_counters(what);

    // Banks read from the start must show the uncontended latency, and a
    // bank read only in a later phase may have met accumulates.
    apb_read(READ_LATENCY, status);
    for (int b = 0; b < 4; b++) begin
      if (read_banks[0][b] && status[4 * b +: 4] != 7)
        bench_error($sformatf("%s: READ_LATENCY bank %0d is %0d, expected 7", what, b, status[4 * b +: 4]));
      if ((read_banks[0][b] | read_banks[1][b] | read_banks[2][b]) == 1'b0 && status[4 * b +: 4] != 0)
        bench_error($sformatf("%s: READ_LATENCY bank %0d is %0d with no read in the fold", what, b, status[4 * b +: 4]));
      if (!read_banks[0][b] && (read_banks[1][b] | read_banks[2][b]) && status[4 * b +: 4] == 0)
        bench_error($sformatf("%s: READ_LATENCY bank %0d is zero", what, b));
    end
  endtask

  // Launch and finish run in their own processes, which keeps one copy of
  // their code however many tests call them.
  int launch_epoch = 0;
  bit launch_request = 1'b0;
  int finish_timeout = 0;
  string finish_name = "";
  bit finish_request = 1'b0;

  task automatic launch_fold(int epoch);
    launch_epoch = epoch;
    launch_request = 1'b1;
    wait (!launch_request);
  endtask

  task automatic finish_fold(int timeout, string what);
    finish_timeout = timeout;
    finish_name = what;
    finish_request = 1'b1;
    wait (!finish_request);
  endtask

  initial
    forever begin
      wait (launch_request);
      run_launch(launch_epoch);
      launch_request = 1'b0;
    end

  initial
    forever begin
      wait (finish_request);
      run_finish(finish_timeout, finish_name);
      finish_request = 1'b0;
    end

  task automatic abort_fold();
    foreach (upstream[i])
      upstream[i].aborted = 1'b1;
    foreach (downstream[i])
      downstream[i].aborted = 1'b1;
    outbound_flit.delete();
    outbound_time.delete();
    grant_tag.delete();
    grant_time.delete();
    beat_address.delete();
    beat_data.delete();
    fold_running = 1'b0;
    spread_blocked = 1'b0;
    fold_armed[0] = 1'b0;
    fold_armed[1] = 1'b0;
  endtask

  task automatic set_skews(int up_x, int up_y, int up_z, int down_x, int down_y, int down_z);
    skew_up = '{up_x, up_y, up_z};
    skew_down = '{down_x, down_y, down_z};
  endtask

  // RESETS
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * ($urandom_range(80, 20) / 100.0));
    reset_change_time = $realtime;
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * ($urandom_range(80, 20) / 100.0));
    reset_change_time = $realtime;
    rst_n = 1'b1;
  endtask

  task automatic apb_reset_assert();
    @(posedge pclk);
    #($urandom_range(90, 10) / 10.0);
    reset_change_time = $realtime;
    presetn = 1'b0;
  endtask

  task automatic apb_reset_release();
    @(posedge pclk);
    #($urandom_range(90, 10) / 10.0);
    reset_change_time = $realtime;
    presetn = 1'b1;
  endtask

  task automatic power_up();
    repeat (5) @(posedge pclk);
    monitors_armed = 1'b1;
    apb_reset_release();
    repeat ($urandom_range(20, 3)) @(posedge clk);
    core_reset_release();
    wait_spread_ready("power-up");
    first_status_read("power-up");
  endtask

  // Access to core state right after a core reset may still be refused for
  // the few cycles that the reset state takes to reach the APB side.
  task automatic first_status_read(string what);
    bit [31:0] data;
    bit error;
    int tries;
    tries = 0;
    error = 1'b1;
    while (error && tries < 5) begin
      apb_access(1'b0, STATUS, 32'd0, data, error);
      tries++;
    end
    if (error)
      bench_error($sformatf("%s: STATUS still refused after %0d reads", what, tries));
    else
      $display("%s: STATUS read %h on try %0d", what, data, tries);
  endtask

  // TESTS
  task automatic test_workload();
    bit [31:0] latency;
    int minimum;
    int maximum;
    int fold_cycles;

    spread_hold = 1'b1;
    queue_charges(4000, 6);
    wait_cycles(2);
    spread_hold = 1'b0;
    wait_spread_empty(4000);
    set_skews(3, -5, 7, 0, 3, 6);
    launch_fold(1);
    finish_fold(2000, "workload");

    fold_cycles = last_beat_cycle - last_spread_cycle;
    $display("fold took %0d cycles from the start write, %0d beats", last_beat_cycle - fold_start_cycle, beats_accepted);
    $display("phase y send delay %0d cycles after the last phase x flit", first_y_out_cycle - last_x_in_cycle);
    $display("FIGURE fold_cycles %0d", fold_cycles);
    $display("FIGURE busy_start_ns %0d", longint'(first_spread_time));
    $display("FIGURE busy_end_ns %0d", longint'(last_beat_time));
    if (fold_cycles > 1200)
      bench_error($sformatf("fold took %0d cycles after the last spread point", fold_cycles));

    apb_read(READ_LATENCY, latency);
    minimum = 15;
    maximum = 0;
    for (int b = 0; b < 4; b++) begin
      if (latency[4 * b +: 4] == 0)
        bench_error($sformatf("READ_LATENCY bank %0d is zero", b));
      if (latency[4 * b +: 4] < minimum)
        minimum = latency[4 * b +: 4];
      if (latency[4 * b +: 4] > maximum)
        maximum = latency[4 * b +: 4];
    end
    $display("FIGURE read_latency_min %0d", minimum);
    $display("FIGURE read_latency_max %0d", maximum);
    for (int b = 0; b < 4; b++) begin
      apb_read(STALLS + 12'(4 * b), latency);
      $display("bank %0d conflict stall cycles %0d", b, latency[15:0]);
    end

    // idle stretch with the clock running
    wait_cycles(60);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    wait_cycles(400);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
  endtask

  task automatic test_stream();
    int index;
    IntQueue lists[4];
    int window_start;
    int accepted_start;
    int rate;

    for (int b = 0; b < 4; b++)
      conflict_burst(b);

    // one bank per stream
    for (int b = 0; b < 4; b++)
      lists[b] = new();
    for (int i = 0; i < SHELL_POINTS; i++)
      lists[index_bank(i)].push(shell_coordinate[i]);
    spread_hold = 1'b1;
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 360; k++)
        queue_point(s, lists[s].at(k % lists[s].size()), random_value());
    wait_cycles(2);
    spread_hold = 1'b0;
    while (spread_accepted == 0)
      @(posedge clk);
    wait_cycles(20);
    window_start = cycle;
    accepted_start = spread_accepted;
    wait_cycles(300);
    rate = (spread_accepted - accepted_start) * 100 / (cycle - window_start);
    $display("FIGURE spread_rate_x100 %0d", rate);
    wait_spread_empty(2000);

    // A tail of points to one bank, then an immediate start. Index 3579 is
    // (16, 0, 0), the first word that the phase x send walk reads and clears.
    spread_hold = 1'b1;
    for (int k = 0; k < 40; k++) begin
      index = 3579 + 8 * (k % 5) + (k / 5) % 2;
      queue_point(k % 4, shell_coordinate[index], random_value());
    end
    wait_cycles(1);
    spread_hold = 1'b0;
    wait_spread_empty(500);
    set_skews(0, 0, 0, 0, 0, 0);
    launch_fold(1);
    finish_fold(2000, "one-bank tail");
  endtask

  task automatic test_same_address();
    int first;
    int count;
    int rate;

    spread_hold = 1'b1;
    for (int k = 0; k < 300; k++)
      queue_point(0, make_coord(0, 0, k < 150 ? 0 : k % 2), random_value());
    wait_cycles(2);
    spread_hold = 1'b0;
    while (spread_accepted == 0)
      @(posedge clk);
    first = last_spread_cycle;
    count = spread_accepted;
    wait_spread_empty(1000);
    rate = (spread_accepted - count + 1) * 100 / (last_spread_cycle - first + 1);
    $display("FIGURE same_address_rate_x100 %0d", rate);

    // four streams onto one word in the same cycles
    spread_hold = 1'b1;
    for (int k = 0; k < 20; k++)
      for (int s = 0; s < 4; s++)
        queue_point(s, make_coord(0, 0, (s + k) % 2), random_value());
    wait_cycles(1);
    spread_hold = 1'b0;
    wait_spread_empty(500);
    set_skews(0, 2, 4, 1, 0, 2);
    launch_fold(1);
    finish_fold(2000, "same address");
  endtask

  task automatic test_core_reset();
    int hold;

    // one point in every word, so every row of every bank SRAM holds a value
    spread_hold = 1'b1;
    for (int w = 0; w < (SHELL_POINTS + 1) / 2; w++)
      queue_point(w % 4, shell_coordinate[2 * w], random_value());
    wait_cycles(1);
    spread_hold = 1'b0;
    wait_spread_empty(2000);
    wait_cycles(20);

    // reset in mid spread
    spread_gap_percent = 10;
    queue_random_points(1600);
    wait_cycles(120);
    core_reset_assert();
    repeat (4) @(posedge pclk);
    apb_read_refused(STATUS, "core in reset");
    apb_read_refused(COORD_ERRORS, "core in reset");
    apb_write_refused(CONTROL, 32'h1, "start with the core in reset");
    apb_expect(DESCRIPTORS + 12'h014, descriptor_register(descriptors[1], 1), 32'hffff_ffff, "descriptor during core reset");
    spread_gap_percent = 0;
    core_reset_release();
    wait_cycles(30);
    apb_read_refused(STATUS, "banks clearing");
    while (spread_ready == 0)
      @(posedge clk);
    first_status_read("after the core reset in mid spread");
    wait_spread_empty(3000);
    spread_gap_percent = 0;
    check_counters("after the core reset in mid spread");

    // reset in mid drain
    drain_stall_percent = 30;
    set_skews(2, 0, -3, 0, 1, 0);
    launch_fold(1);
    while (beats_accepted < 120)
      @(posedge clk);
    core_reset_assert();
    abort_fold();
    repeat (4) @(posedge pclk);
    apb_read_refused(FLIT_DROPS, "core in reset");
    apb_write_refused(CONTROL, 32'h3, "start with the core in reset");
    hold = $urandom_range(80, 40);
    wait_cycles(hold);
    queue_random_points(400);
    core_reset_release();
    while (spread_ready == 0)
      @(posedge clk);
    first_status_read("after the core reset in mid fold");
    drain_stall_percent = 0;
    check_counters("after the core reset in mid fold");

    // two clean folds, the second one's +x and +y receivers starting early
    queue_random_points(400);
    wait_spread_empty(3000);
    set_skews(0, 0, 0, 0, 0, 0);
    launch_fold(0);
    early_next_fold(1);
    finish_fold(2000, "fold after the core resets");
    if (next_down[0] == null || next_down[1] == null)
      bench_error("next fold's receivers were not started during the fold after the resets");
    queue_random_points(800);
    wait_spread_empty(3000);
    set_skews(3, 0, -4, 0, 0, 0);
    launch_fold(1);
    finish_fold(2000, "second fold after the core resets");
  endtask

  task automatic test_apb_reset();
    descriptor_t changed[6];

    // power-up and both resets without writes must not start a fold
    wait_cycles(300);
    core_reset_assert();
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    apb_reset_release();
    wait_cycles($urandom_range(40, 1));
    core_reset_release();
    wait_spread_ready("after both resets");
    wait_cycles(200);
    apb_expect(STATUS, 32'h0, 32'h0000_0003, "idle after both resets");

    // each reset alone while idle
    core_reset_assert();
    wait_cycles($urandom_range(30, 5));
    core_reset_release();
    wait_spread_ready("after a short core reset");
    wait_cycles(150);
    apb_reset_assert();
    repeat (3) @(posedge pclk);
    apb_reset_release();
    apb_allow_wait = 1'b1;
    apb_expect(DESCRIPTORS, descriptor_register(descriptors[0], 0), 32'hffff_ffff, "first access after the APB reset");
    apb_allow_wait = 1'b0;
    wait_cycles(150);
    apb_expect(STATUS, 32'h0, 32'h0000_0003, "idle after single resets");

    // APB reset in mid fold with rewritten walks
    for (int n = 0; n < 6; n++)
      changed[n] = reset_descriptor(n);
    changed[0] = make_descriptor(16, 18, 0, make_loop(18, 1, -19), make_loop(18, -1, 19), make_loop(2, 1, -3));
    changed[1] = make_descriptor(0, 18, 0, make_loop(18, 1, -19), make_loop(18, -1, 19), make_loop(2, 1, -3));
    write_descriptors(changed);
    queue_random_points(1200);
    wait_spread_empty(3000);
    set_skews(0, 4, 0, 2, 0, 0);
    launch_fold(1);
    wait_cycles(250);
    apb_reset_assert();
    for (int n = 0; n < 6; n++)
      descriptors[n] = reset_descriptor(n);

    // an access in reset must not complete
    repeat (3) @(posedge pclk);
    #1;
    psel = 1'b1;
    paddr = STATUS;
    pwrite = 1'b0;
    @(posedge pclk);
    #1;
    penable = 1'b1;
    repeat (4) begin
      @(posedge pclk);
      if (pready)
        bench_error("APB access completed during presetn");
    end
    #1;
    psel = 1'b0;
    penable = 1'b0;
    repeat (2) @(posedge pclk);

    // access in the first pclk cycle after the release
    apb_reset_release();
    apb_allow_wait = 1'b1;
    apb_expect(DESCRIPTORS, descriptor_register(descriptors[0], 0), 32'hffff_ffff, "first access after the APB reset in mid fold");
    apb_allow_wait = 1'b0;
    check_descriptors("descriptors after the APB reset");
    finish_fold(2000, "fold across the APB reset");
    wait_cycles(300);

    // the reset descriptors are in force again
    queue_random_points(1000);
    wait_spread_empty(3000);
    set_skews(0, 0, 0, 0, 0, 0);
    launch_fold(0);
    finish_fold(2000, "fold after the APB reset");

    // test mode with scan shift off
    test_mode = 1'b1;
    wait_cycles(10);
    apb_write(DESCRIPTORS + 12'h010, 32'h0000_0c63);
    apb_expect(DESCRIPTORS + 12'h010, 32'h0000_0c63, 32'hffff_ffff, "descriptor in test mode");
    apb_write(DESCRIPTORS + 12'h010, descriptor_register(descriptors[1], 0));
    apb_expect(STATUS, 32'h2, 32'h3, "STATUS in test mode");
    queue_random_points(300);
    wait_spread_empty(1000);
    launch_fold(1);
    finish_fold(2000, "fold in test mode");

    // rst_n acts at the first clk edge, without its synchroniser
    core_reset_assert();
    @(posedge clk);
    #(period_ns / 4.0);
    if (spread_ready != 0)
      bench_error($sformatf("test mode: spread_ready %b at the first clk edge after rst_n fell", spread_ready));
    wait_cycles(20);
    core_reset_release();
    wait_spread_ready("after a core reset in test mode");
    first_status_read("after a core reset in test mode");

    // presetn acts directly, so the first access after it has no wait state
    apb_write(DESCRIPTORS + 12'h020, 32'h0000_0210);
    apb_reset_assert();
    repeat (2) @(posedge pclk);
    apb_reset_release();
    for (int n = 0; n < 6; n++)
      descriptors[n] = reset_descriptor(n);
    apb_expect(DESCRIPTORS + 12'h020, descriptor_register(descriptors[2], 0), 32'hffff_ffff, "first access after presetn in test mode");
    check_descriptors("descriptors after presetn in test mode");
    queue_random_points(200);
    wait_spread_empty(1000);
    launch_fold(0);
    finish_fold(2000, "fold after the resets in test mode");
    test_mode = 1'b0;
  endtask

  task automatic test_saturation();
    int fold_high;
    int fold_low;
    int clip_high;
    int clip_low;
    int mixed;
    clip_high = make_coord(16, 0, 0);
    clip_low = make_coord(5, 5, 1);
    mixed = make_coord(16, 0, 5);
    fold_high = make_coord(0, 0, 0);
    fold_low = make_coord(0, 0, 6);

    // Background points stay in planes x = 1 and 2, away from the clipping
    // words, because clip_high clipped sum depends on the order of its adds.
    spread_hold = 1'b1;
    for (int k = 0; k < 400; k++)
      queue_point(k % 4, make_coord(1 + k % 2, $urandom_range(18), $urandom_range(18)), random_value());

    // spread adds that clip
    for (int k = 0; k < 3; k++)
      queue_point(0, clip_high, 32'h7000_0000);
    for (int k = 0; k < 2; k++)
      queue_point(1, clip_low, 32'ha000_0000);
    queue_point(2, mixed, 32'h7000_0000);
    queue_point(2, mixed, 32'h7000_0000);
    queue_point(2, mixed, 32'hf000_0000);
    queue_point(3, fold_high, 32'h7000_0000);
    queue_point(3, fold_low, 32'h9000_0000);
    spread_gap_percent = 20;
    wait_cycles(1);
    spread_hold = 1'b0;
    wait_spread_empty(2000);
    spread_gap_percent = 0;
    wait_cycles(20);
    if (saturated_expected != 4'b0011)
      bench_error($sformatf("saturation test set up banks %clip_low", saturated_expected));
    check_counters("after clipping spread points");
    clear_flags();
    check_counters("after CONTROL.CLEAR");

    // fold adds that clip: (0, 0, 0) in bank 0 and (0, 0, 6) in bank 3
    zero_inbound = 1'b1;
    override_phase = '{0, 0};
    override_position = '{0, 6};
    override_value = '{32'h7000_0000, 32'h9000_0000};
    set_skews(0, 0, 0, 0, 0, 0);
    launch_fold(1);
    finish_fold(2000, "saturating fold");
    if (saturated_expected != 4'b1001)
      bench_error($sformatf("saturating fold set up banks %clip_low", saturated_expected));
    clear_flags();
    check_counters("after the second CONTROL.CLEAR");
    zero_inbound = 1'b0;
    override_phase.delete();
    override_position.delete();
    override_value.delete();
  endtask

  task automatic control_then(bit write, bit [11:0] address, bit [31:0] wdata, bit expect_error, string what, output bit [31:0] rdata);
    int first;
    int second;
    bit [31:0] unused;
    bit error;
    wait_command_window();
    first = apb_post(1'b1, CONTROL, 32'h4);
    second = apb_post(write, address, wdata, 0);
    apb_wait(first, unused, error);
    if (error)
      bench_error($sformatf("%s: CONTROL.CLEAR refused %0d pclk cycles after the previous command", what, apb_reply_cycle[first] - command_cycle));
    apb_wait(second, rdata, error);
    if (error != expect_error)
      bench_error($sformatf("%s: access to %h right after a CONTROL write gave PSLVERR %b", what, address, error));
  endtask

  task automatic test_errors();
    flit_t stray;
    IntQueue values;
    bit [31:0] data;

    // accesses right after a CONTROL command
    control_then(1'b1, CONTROL, 32'h6, 1'b1, "second CONTROL write", data);
    apb_expect(CONTROL, 32'h0, 32'h7, "CONTROL.EPOCH after a refused write");
    control_then(1'b0, STATUS, 32'h0, 1'b0, "STATUS read", data);
    if (data[1:0] != 2'b00)
      bench_error($sformatf("STATUS %h right after CONTROL.CLEAR", data));
    control_then(1'b0, DESCRIPTORS + 12'h034, 32'h0, 1'b0, "descriptor read", data);
    if (data != descriptor_register(descriptors[3], 1))
      bench_error($sformatf("DESC3_LOOP_Z read %h right after a CONTROL write", data));
    control_then(1'b0, COORD_ERRORS, 32'h0, 1'b0, "counter read", data);

    // points outside the shell
    spread_hold = 1'b1;
    queue_random_points(300);
    queue_point(0, make_coord(5, 5, 5), 32'd11);
    queue_point(1, make_coord(3, 3, 3), 32'd12);
    queue_point(2, make_coord(19, 0, 0), 32'd13);
    queue_point(3, make_coord(0, 20, 0), 32'd14);
    queue_point(0, make_coord(31, 31, 31), 32'd15);
    queue_point(1, make_coord(15, 15, 15), 32'd16);
    wait_cycles(1);
    spread_hold = 1'b0;
    wait_spread_empty(1000);
    wait_cycles(20);
    if (coord_errors_expected != 6)
      bench_error("error test set up");
    check_counters("after points outside the shell");

    // flits while idle
    values = new();
    for (int k = 1; k <= 4; k++)
      values.push(k);
    for (int k = 0; k < 3; k++) begin
      stray = pack_flit(values, 0, k, 1);
      node_flit_fifo.push_back(stray);
      node_flit_stray.push_back(1'b1);
      flit_drops_expected++;
    end
    wait_cycles(10);
    check_counters("after flits while idle");

    // a parity error on a phase y flit, used as received
    parity_flip_phase = 1;
    parity_flip_index = 17;
    parity_errors_expected = 1;
    set_skews(0, 0, 0, 0, 0, 0);
    launch_fold(1);
    parity_flip_phase = -1;

    // refused while busy, the START after the window of the one before
    apb_expect(STATUS, 32'h1, 32'h1, "BUSY after the start");
    apb_write_refused(DESCRIPTORS + 12'h020, 32'h0000_0210, "descriptor write while busy");
    apb_expect(DESCRIPTORS + 12'h020, descriptor_register(descriptors[2], 0), 32'hffff_ffff, "descriptor after a refused write");
    wait_command_window();
    apb_write_refused(CONTROL, 32'h1, "start while busy");
    apb_expect(CONTROL, 32'h2, 32'h7, "CONTROL.EPOCH");

    // wrong epoch flits in mid phase x
    while (fold_up[0].sent < 100)
      @(posedge clk);
    for (int k = 0; k < 2; k++) begin
      stray = pack_flit(values, 0, 0, 0);
      node_flit_fifo.push_back(stray);
      node_flit_stray.push_back(1'b1);
      flit_drops_expected++;
    end
    finish_fold(2000, "fold with errors");

    // register map errors
    apb_read_refused(12'h018, "unmapped address");
    apb_read_refused(12'h0fc, "unmapped address");
    apb_read_refused(12'h160, "unmapped address");
    apb_write_refused(12'h01c, 32'h1, "unmapped address");
    apb_write_refused(STATUS, 32'h1, "write to STATUS");
    apb_write_refused(COORD_ERRORS, 32'h0, "write to COORD_ERRORS");
    check_counters("after refused accesses");
    clear_flags();
    check_counters("after CONTROL.CLEAR");
  endtask

  task automatic test_drain_stall();
    queue_random_points(1200);
    wait_spread_empty(3000);
    drain_stall_percent = 20;
    set_skews(-2, 3, 0, 0, 0, 4);
    launch_fold(0);
    while (beats_accepted < 20)
      @(posedge clk);
    drain_hold = 1'b1;
    wait_cycles(150);
    drain_hold = 1'b0;
    while (beats_accepted < 200)
      @(posedge clk);
    drain_hold = 1'b1;
    wait_cycles(120);
    drain_hold = 1'b0;
    finish_fold(3000, "drain stalls");
    drain_stall_percent = 0;
  endtask

  task automatic test_drain_hold();
    for (int outstanding = 1; outstanding <= 3; outstanding++)
      drain_hold_fold(outstanding, outstanding % 2);
  endtask

  // The fold's last beats are offered with drain_ready low. The fold is not
  // done until they are taken, so spread stays stopped, STATUS shows BUSY
  // and a START is refused.
  task automatic drain_hold_fold(int outstanding, int epoch);
    string what;
    int hold_end;
    int rise_cycle;
    bit [3:0] rise_ready;
    int reads;
    int bad_reads;
    bit [31:0] status;
    bit [31:0] bad_status;
    bit [31:0] unused;
    bit error;
    bit start_taken;

    if (outstanding == 1)
      what = "last beat held";
    else
      what = $sformatf("last %0d beats held", outstanding);
    queue_random_points(500);
    wait_spread_empty(2000);
    set_skews(0, 0, 0, 0, 0, 0);
    launch_fold(epoch);
    if (beat_address.size() != 430)
      bench_error($sformatf("%s: %0d beats expected, set up for 430", what, beat_address.size()));
    drain_hold_after = beat_address.size() - outstanding;
    wait (drain_hold);
    do
      @(posedge clk);
    while (!drain_valid);
    if (beat_address.size() != outstanding || drain_addr !== beat_address[0])
      bench_error($sformatf("%s: beat at %h offered with %0d beats outstanding", what, drain_addr, beat_address.size()));

    // checks while the beats wait
    hold_end = cycle + 300;
    rise_cycle = -1;
    reads = 0;
    bad_reads = 0;
    start_taken = 1'b0;
    fork
      begin
        while (cycle < hold_end && !start_taken) begin
          @(posedge clk);
          if (spread_ready != 0 && rise_cycle < 0) begin
            rise_cycle = cycle;
            rise_ready = spread_ready;
          end
        end
      end
      begin
        while (cycle < hold_end && !start_taken) begin
          if (reads == 6) begin
            apb_access(1'b1, CONTROL, 32'h1 | ((1 - epoch) << 1), unused, error);
            start_taken = !error;
            if (!start_taken)
              apb_expect(CONTROL, epoch << 1, 32'h7, {what, ": CONTROL.EPOCH after the refused START"});
          end
          if (!start_taken) begin
            apb_read(STATUS, status);
            if (status[1:0] != 2'b01) begin
              if (bad_reads == 0)
                bad_status = status;
              bad_reads++;
            end
            reads++;
          end
        end
      end
    join

    if (rise_cycle >= 0)
      bench_error($sformatf("%s: spread_ready %b %0d cycles after drain_ready fell", what, rise_ready, rise_cycle - drain_hold_cycle));
    if (bad_reads > 0)
      bench_error($sformatf("%s: STATUS read %h in %0d of %0d reads, expected BUSY 1 and DONE 0", what, bad_status, bad_reads, reads));
    if (start_taken) begin
      bench_error($sformatf("%s: START completed without PSLVERR", what));

      // The START began a fold that no neighbour serves, so the core is
      // reset before the next case.
      core_reset_assert();
      abort_fold();
      drain_hold = 1'b0;
      wait_cycles(60);
      core_reset_release();
      wait_spread_ready({what, ": core reset"});
      first_status_read({what, ": core reset"});
      return;
    end

    drain_hold = 1'b0;
    finish_fold(2000, what);
    wait_cycles(100);
    apb_expect(STATUS, 32'h2, 32'h3, {what, ": STATUS after the fold"});
  endtask

  // COMMAND RACE
  typedef enum {START_WRITE, CLEAR_WRITE, STATUS_READ, DESCRIPTOR_WRITE} access_kind_t;
  localparam bit [11:0] DESC5_LOOP_X = 12'h15c;

  access_kind_t plan_kind[$];
  int plan_cycle[$];                       // decision cycle, counted from the second command after it
  int plan_ticket[$];
  int refused_writes[64];                  // CONTROL writes by pclk cycles after the last command
  int taken_writes[64];
  bit ready_watch = 1'b0;
  realtime ready_fall_time;

  // first fall of spread_ready in a trial
  always @(posedge clk)
    if (ready_watch && spread_ready != 4'hf) begin
      ready_fall_time = $realtime;
      ready_watch = 1'b0;
    end

  // After a command: S start, C clear, T status read, D descriptor write,
  // and - for one more idle pclk cycle before the next access. Chained
  // accesses are two cycles apart, so each check is planned at even and at
  // odd offsets.
  string race_patterns[6] = '{"TTTTTTTTTTTTTTTTTTTT", "-TTTTTTTTTTTTTTTTTTT", "SSSSSDTTTTTTTTTTTTTT",
                              "-SSSSSDTTTTTTTTTTTTT", "TSTDTTTTTTTTTTTTTTTT", "-TSTDTTTTTTTTTTTTTTT"};

  function automatic access_kind_t pattern_kind(byte letter);
    case (letter)
      "S": return START_WRITE;
      "C": return CLEAR_WRITE;
      "D": return DESCRIPTOR_WRITE;
      default: return STATUS_READ;
    endcase
  endfunction

  function automatic void plan_pattern(string pattern, int first, int last);
    int next;
    next = first;
    for (int i = 0; i < pattern.len(); i++) begin
      if (pattern[i] == "-") begin
        next++;
      end else if (next <= last) begin
        plan_kind.push_back(pattern_kind(pattern[i]));
        plan_cycle.push_back(next);
        next += 2;
      end
    end
  endfunction

  // The first access is posted in the pclk cycle before its setup phase
  // and the rest follow it with the planned idle cycles between them. The
  // second command is repeated every two cycles until it is taken. The
  // STARTs of a pattern carry the other epoch, so a refused one that
  // changed EPOCH would show.
  task automatic post_plan(int start_epoch, int clear_epoch, int second);
    int gap;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    plan_ticket.delete();
    while (pclk_cycle < plan_cycle[0] - 2) begin
      @(posedge pclk);
      #2;
    end
    foreach (plan_cycle[i]) begin
      case (plan_kind[i])
        START_WRITE: begin write = 1'b1; address = CONTROL; data = 32'h1 | ((i == 0 || i == second ? start_epoch : 1 - start_epoch) << 1); end
        CLEAR_WRITE: begin write = 1'b1; address = CONTROL; data = 32'h4 | (clear_epoch << 1); end
        DESCRIPTOR_WRITE: begin write = 1'b1; address = DESC5_LOOP_X; data = descriptor_register(descriptors[5], 3) ^ 32'h1; end
        default: begin write = 1'b0; address = STATUS; data = 32'd0; end
      endcase
      if (i == 0)
        gap = -1;
      else if (i == second + 1)
        gap = plan_cycle[i] - 2;
      else
        gap = plan_cycle[i] - plan_cycle[i - 1] - 2;
      plan_ticket.push_back(apb_post(write, address, data, gap, i == second));
    end
    wait (apb_completed > plan_ticket[plan_ticket.size() - 1]);
  endtask

  function automatic string clear_pattern(string pattern);
    string result;
    result = pattern;
    for (int i = 0; i < result.len(); i++)
      if (result[i] == "S")
        result[i] = "C";
    return result;
  endfunction

  // Only a CLEAR, or a START while idle, has no other reason to be refused.
  function automatic void count_control_write(int offset, bit refused, string what);
    if (offset < 64 && refused)
      refused_writes[offset]++;
    else if (offset < 64)
      taken_writes[offset]++;
    if (refused && offset > COMMAND_WINDOW)
      bench_error($sformatf("%s: CONTROL write refused %0d pclk cycles after the previous command", what, offset));
  endfunction

  task automatic test_command_race();
    int trial;
    int longest;
    watchdog_cycles = 400000;
    watchdog_time = 400us;
    for (int i = 0; i < 64; i++) begin
      refused_writes[i] = 0;
      taken_writes[i] = 0;
    end
    queue_random_points(500);
    wait_spread_empty(2000);
    launch_fold(1);
    finish_fold(2000, "fold before the command races");

    // A refused command is repeated every two pclk cycles, so the trials
    // start it at every offset from 2 to 14, even and odd, with the pclk
    // edge in each half of the clk period. Up to 6 every pattern runs.
    trial = 0;
    for (int k = 2; k <= 14; k++)
      for (int order = 0; order < 2; order++)
        for (int half = 0; half < 2; half++)
          if (k <= 6) begin
            foreach (race_patterns[v])
              command_trial(order == 1, k, race_patterns[v], (half + $urandom_range(999) / 1000.0) / 2.0);
          end else begin
            command_trial(order == 1, k, race_patterns[trial % 6], (half + $urandom_range(999) / 1000.0) / 2.0);
            trial++;
          end

    longest = 0;
    for (int offset = 0; offset < 64; offset++)
      if (refused_writes[offset] > 0)
        longest = offset;
    for (int offset = 2; offset <= longest + 2; offset++)
      $display("CONTROL writes decided %0d pclk cycles after a command: %0d refused, %0d taken", offset, refused_writes[offset], taken_writes[offset]);
    if (taken_writes[longest + 1] == 0)
      bench_error($sformatf("command race set up: no CONTROL write decided %0d pclk cycles after a command", longest + 1));
    $display("longest CONTROL refusal after a command: a write decided %0d pclk cycles after the previous command was refused; every write decided %0d or more cycles after it was taken",
             longest, longest + 1);
  endtask

  // CLEAR decided in pclk cycle n and START from n + k on, or the other way
  // round, after a fold has ended. From the taken START until the last beat
  // the unit must read busy and refuse a second START and descriptor writes.
  task automatic command_trial(bit start_first, int k, string pattern, real phase_fraction);
    string what;
    int epoch;
    int clear_epoch;
    int first;
    int second;
    int second_taken;
    int ticket;
    int planned;
    int command;
    int latest_refused;
    int start_cycle;
    realtime start_time;
    int clear_cycle;
    bit measured;
    int polls;
    int limit;
    int status_tickets[$];
    int busy_reads;
    int bad_reads;
    int bad_ticket;
    bit descriptor_taken;
    bit [31:0] data;
    bit error;
    real phase;

    epoch = 1 - fold_epoch;
    clear_epoch = start_first ? epoch : fold_epoch;
    what = $sformatf("%s, k %0d", start_first ? "START then CLEAR" : "CLEAR then START", k);
    queue_random_points(200);
    wait_spread_empty(1000);
    apb_expect(STATUS, 32'h2, 32'h3, {what, ": STATUS before the commands"});

    // pclk edge to the given fraction of the clk period after a clk edge
    @(posedge pclk);
    #0.1;
    phase = $realtime - 0.1 - clk_edge_time;
    if (phase < 0.0)
      phase += period_ns;
    pclk_stretch_ns = phase_fraction * period_ns - phase;
    if (pclk_stretch_ns < 0.0)
      pclk_stretch_ns += period_ns;
    repeat (2) @(posedge pclk);
    #0.1;
    phase = $realtime - 0.1 - clk_edge_time;
    if (phase < 0.0)
      phase += period_ns;

    set_skews(0, 0, 0, 0, 0, 0);
    launch_start_write = 1'b0;
    launch_fold(epoch);
    launch_start_write = 1'b1;
    first_grant_time[epoch] = -1.0;
    ready_fall_time = -1.0;
    ready_watch = 1'b1;

    // commands at n and from n + k on
    plan_kind.delete();
    plan_cycle.delete();
    @(posedge pclk);
    #2;
    first = pclk_cycle + 2;
    if (start_first) begin
      plan_kind.push_back(START_WRITE);
      plan_cycle.push_back(first);
      plan_pattern(pattern, first + 2, first + k - 2);
      second = plan_kind.size();
      plan_kind.push_back(CLEAR_WRITE);
      plan_cycle.push_back(first + k);
      plan_pattern(clear_pattern(pattern), 2, 40);
    end else begin
      plan_kind.push_back(CLEAR_WRITE);
      plan_cycle.push_back(first);
      plan_pattern("TTTTTTTTTTTTTTT", first + 2, first + k - 2);
      second = plan_kind.size();
      plan_kind.push_back(START_WRITE);
      plan_cycle.push_back(first + k);
      plan_pattern(pattern, 2, 40);
    end
    post_plan(epoch, clear_epoch, second);
    apb_expect(CONTROL, 32'(control_epoch) << 1, 32'h7, {what, ": CONTROL after the commands"});

    // what was taken, and when
    start_cycle = -1;
    clear_cycle = -1;
    second_taken = -1;
    command = -1;
    latest_refused = -1;
    descriptor_taken = 1'b0;
    foreach (plan_ticket[i]) begin
      ticket = plan_ticket[i];
      planned = i <= second ? plan_cycle[i] : second_taken + plan_cycle[i];
      if (apb_reply_first_cycle[ticket] != planned)
        bench_error($sformatf("%s: access %0d decided in pclk cycle %0d, planned for %0d", what, i, apb_reply_first_cycle[ticket], planned));
      error = apb_reply_error[ticket];
      if (i == second)
        second_taken = apb_reply_cycle[ticket];

      // tries two cycles apart, all refused but the last
      measured = plan_kind[i] == CLEAR_WRITE || (plan_kind[i] == START_WRITE && start_cycle < 0);
      if (measured && command >= 0) begin
        for (int t = 0; t < apb_reply_refusals[ticket]; t++) begin
          count_control_write(apb_reply_first_cycle[ticket] + 2 * t - command, 1'b1, what);
          if (command == first)
            latest_refused = apb_reply_first_cycle[ticket] + 2 * t;
        end
        if (!error)
          count_control_write(apb_reply_cycle[ticket] - command, 1'b0, what);
      end
      if (!error && (plan_kind[i] == START_WRITE || plan_kind[i] == CLEAR_WRITE))
        command = apb_reply_cycle[ticket];

      case (plan_kind[i])
        START_WRITE:
          if (!error && start_cycle < 0) begin
            start_cycle = apb_reply_cycle[ticket];
            start_time = apb_reply_time[ticket];
          end else if (!error) begin
            bench_error($sformatf("%s: second START %0d pclk cycles after the taken one completed without PSLVERR",
                                  what, apb_reply_cycle[ticket] - start_cycle));
          end
        CLEAR_WRITE:
          if (!error && clear_cycle < 0)
            clear_cycle = apb_reply_cycle[ticket];
        DESCRIPTOR_WRITE:
          if (!error) begin
            bench_error($sformatf("%s: DESC5_LOOP_X write %0d pclk cycles after the START completed without PSLVERR",
                                  what, apb_reply_cycle[ticket] - start_cycle));
            descriptor_taken = 1'b1;
          end
        default: begin
          if (error)
            bench_error($sformatf("%s: STATUS read completed with PSLVERR", what));
          status_tickets.push_back(ticket);
        end
      endcase
    end
    if (apb_reply_error[plan_ticket[0]])
      bench_error($sformatf("%s: %s after the fold completed with PSLVERR", what, start_first ? "START" : "CLEAR"));
    if (clear_cycle >= 0) begin
      saturated_expected = '0;
      coord_errors_expected = 0;
      flit_drops_expected = 0;
      parity_errors_expected = 0;
    end
    if (start_cycle < 0 || clear_cycle < 0) begin
      bench_error($sformatf("%s: START or CLEAR still refused after %0d tries", what, apb_reply_refusals[plan_ticket[second]]));
      abort_fold();
      return;
    end
    block_spread_later();
    if (latest_refused < 0)
      $display("%s %s, pclk edge %0.3f ns after clk: %s taken at n + %0d, none refused",
               what, pattern, phase, start_first ? "CLEAR" : "START", second_taken - first);
    else
      $display("%s %s, pclk edge %0.3f ns after clk: %s taken at n + %0d, last refused at n + %0d",
               what, pattern, phase, start_first ? "CLEAR" : "START", second_taken - first, latest_refused - first);

    // busy until the last beat
    polls = 0;
    limit = cycle + 3000;
    while (!fold_traffic_done() && cycle < limit) begin
      if (polls == 4) begin
        apb_access(1'b1, DESC5_LOOP_X, descriptor_register(descriptors[5], 3) ^ 32'h1, data, error);
        if (!error) begin
          bench_error($sformatf("%s: DESC5_LOOP_X write in mid fold completed without PSLVERR", what));
          descriptor_taken = 1'b1;
        end
      end else if (polls == 8) begin
        apb_access(1'b1, CONTROL, 32'h1 | (epoch << 1), data, error);
        if (!error)
          bench_error($sformatf("%s: START in mid fold completed without PSLVERR", what));
      end else begin
        ticket = apb_post(1'b0, STATUS, 32'd0);
        wait (apb_completed > ticket);
        status_tickets.push_back(ticket);
      end
      polls++;
    end

    busy_reads = 0;
    bad_reads = 0;
    foreach (status_tickets[i]) begin
      ticket = status_tickets[i];
      if (apb_reply_time[ticket] > start_time && apb_reply_time[ticket] < last_beat_time) begin
        busy_reads++;
        if (apb_reply_data[ticket][1:0] != 2'b01) begin
          if (bad_reads == 0)
            bad_ticket = ticket;
          bad_reads++;
        end
      end
    end
    if (bad_reads > 0)
      bench_error($sformatf("%s: STATUS read %h %0d pclk cycles after the START was taken (%0d of %0d reads in the fold), expected BUSY 1 and DONE 0",
                            what, apb_reply_data[bad_ticket], apb_reply_cycle[bad_ticket] - start_cycle, bad_reads, busy_reads));
    if (first_grant_time[epoch] >= 0.0 && first_grant_time[epoch] < start_time)
      bench_error($sformatf("%s: first credit granted before the START was taken", what));
    if (ready_fall_time >= 0.0 && ready_fall_time < start_time)
      bench_error($sformatf("%s: spread_ready fell before the START was taken", what));
    finish_fold(2000, what);

    // a taken descriptor write is undone for the next trial
    apb_expect(DESC5_LOOP_X, descriptor_register(descriptors[5], 3), 32'hffff_ffff, {what, ": DESC5_LOOP_X after the refused writes"});
    if (descriptor_taken)
      apb_write(DESC5_LOOP_X, descriptor_register(descriptors[5], 3));
  endtask

  task automatic test_skew();
    int fold_cycles;
    int delay;

    // early -y sender and an early +x receiver whose credits arrive while idle
    queue_random_points(1000);
    wait_spread_empty(3000);
    set_skews(0, -60, 0, -300, 0, 0);
    launch_fold(1);
    finish_fold(2000, "early neighbours");
    fold_cycles = last_beat_cycle - fold_start_cycle;
    delay = first_y_out_cycle - last_x_in_cycle;
    $display("early neighbours: fold %0d cycles, phase y sends %0d cycles after the last phase x flit", fold_cycles, delay);
    if (fold_cycles > 1200)
      bench_error($sformatf("fold with early neighbours took %0d cycles", fold_cycles));
    if (delay > 40)
      bench_error($sformatf("phase y sends started %0d cycles after the last phase x flit", delay));

    // -x sender 400 cycles late
    queue_random_points(1000);
    wait_spread_empty(3000);
    set_skews(400, 0, 0, 0, 0, 0);
    launch_fold(0);
    finish_fold(3000, "late -x neighbour");
    $display("late -x neighbour: fold %0d cycles", last_beat_cycle - fold_start_cycle);

    slow_neighbour_fold();
  endtask

  task automatic test_two_folds();
    queue_random_points(1200);
    wait_spread_empty(3000);
    set_skews(0, 0, 0, 0, 0, 0);
    launch_fold(0);

    // the next fold's +x and +y receivers start before this fold ends
    early_next_fold(1);
    finish_fold(2000, "first fold");
    if (next_down[0] == null || next_down[1] == null)
      bench_error("next fold's receivers were not started during the first fold");

    queue_random_points(1200);
    wait_spread_empty(3000);
    set_skews(5, -10, 0, 0, 0, 0);
    launch_fold(1);
    repeat (10) @(posedge pclk);
    apb_expect(STATUS, 32'h1, 32'h3, "BUSY and DONE in the second fold");
    finish_fold(2000, "second fold");

    // nothing left in the shell: every send and every beat is zero
    zero_inbound = 1'b1;
    launch_fold(0);
    finish_fold(2000, "empty fold");
    zero_inbound = 1'b0;
  endtask

  task automatic test_descriptors();
    descriptor_t changed[6];

    // reset values of every register
    apb_expect(CONTROL, 32'h0, 32'hffff_ffff, "CONTROL reset value");
    apb_expect(STATUS, 32'h0, 32'hffff_ffff, "STATUS reset value");
    apb_expect(COORD_ERRORS, 32'h0, 32'hffff_ffff, "COORD_ERRORS reset value");
    apb_expect(FLIT_DROPS, 32'h0, 32'hffff_ffff, "FLIT_DROPS reset value");
    apb_expect(PARITY_ERRORS, 32'h0, 32'hffff_ffff, "PARITY_ERRORS reset value");
    apb_expect(READ_LATENCY, 32'h0, 32'hffff_ffff, "READ_LATENCY reset value");
    for (int b = 0; b < 4; b++)
      apb_expect(STALLS + 12'(4 * b), 32'h0, 32'hffff_ffff, "STALLS reset value");
    check_descriptors("descriptor reset values");

    // y descending in phase x, x descending in phase y
    changed[0] = make_descriptor(16, 18, 0, make_loop(18, 1, -19), make_loop(18, -1, 19), make_loop(2, 1, -3));
    changed[1] = make_descriptor(0, 18, 0, make_loop(18, 1, -19), make_loop(18, -1, 19), make_loop(2, 1, -3));
    changed[2] = make_descriptor(15, 16, 0, make_loop(18, 1, -19), make_loop(2, 1, -3), make_loop(15, -1, 16));
    changed[3] = make_descriptor(15, 0, 0, make_loop(18, 1, -19), make_loop(2, 1, -3), make_loop(15, -1, 16));
    changed[4] = reset_descriptor(4);
    changed[5] = reset_descriptor(5);
    write_descriptors(changed);
    check_descriptors("rewritten descriptors");
    queue_random_points(1200);
    wait_spread_empty(3000);
    set_skews(0, 0, 0, 0, 0, 0);
    launch_fold(1);
    finish_fold(2500, "rewritten walks");

    // Small walks of 3, 1 and 2 flits whose sends never read bank 0. Every
    // received point is final in its phase and spread points go only to
    // walked points, because an inside point that no receive walk visits
    // would keep its sum.
    changed[0] = make_descriptor(16, 3, 6, make_loop(3, 1, -4), make_loop(0, 1, -1), make_loop(2, 1, -3));
    changed[1] = make_descriptor(0, 3, 6, make_loop(3, 1, -4), make_loop(0, 1, -1), make_loop(2, 1, -3));
    changed[2] = make_descriptor(3, 16, 5, make_loop(0, 1, -1), make_loop(2, 1, -3), make_loop(0, 1, -1));
    changed[3] = make_descriptor(3, 0, 5, make_loop(0, 1, -1), make_loop(2, 1, -3), make_loop(0, 1, -1));
    changed[4] = make_descriptor(3, 4, 16, make_loop(2, 1, -3), make_loop(1, 1, -2), make_loop(0, 1, -1));
    changed[5] = make_descriptor(3, 4, 0, make_loop(2, 1, -3), make_loop(1, 1, -2), make_loop(0, 1, -1));
    small_walk_fold(changed, 0, "small walks");
    if (send_flits[0] != 3 || send_flits[1] != 1 || send_flits[2] != 2 || (read_banks[0] | read_banks[1] | read_banks[2]) != 4'b1110)
      bench_error("small walks set up");

    // single-point walks into each bank, epochs 1, 0, 1, 0
    for (int b = 0; b < 4; b++)
      bank_queue_fold(b, (b + 1) % 2);

    // one flit of two points in each of phases x and y
    changed[0] = make_descriptor(16, 3, 3, make_loop(1, 1, -2), make_loop(0, 1, -1), make_loop(0, 1, -1));
    changed[1] = make_descriptor(0, 3, 3, make_loop(1, 1, -2), make_loop(0, 1, -1), make_loop(0, 1, -1));
    changed[2] = make_descriptor(3, 16, 3, make_loop(0, 1, -1), make_loop(1, 1, -2), make_loop(0, 1, -1));
    changed[3] = make_descriptor(3, 0, 3, make_loop(0, 1, -1), make_loop(1, 1, -2), make_loop(0, 1, -1));
    changed[4] = make_descriptor(3, 4, 16, make_loop(2, 1, -3), make_loop(1, 1, -2), make_loop(0, 1, -1));
    changed[5] = make_descriptor(3, 4, 0, make_loop(2, 1, -3), make_loop(1, 1, -2), make_loop(0, 1, -1));
    small_walk_fold(changed, 1, "two-point walks");

    // back to the reset walks
    for (int n = 0; n < 6; n++)
      changed[n] = reset_descriptor(n);
    write_descriptors(changed);
    check_descriptors("restored descriptors");
    queue_random_points(1200);
    wait_spread_empty(3000);
    launch_fold(0);
    finish_fold(2000, "restored walks");
  endtask

  task automatic test_read_queue();
    for (int b = 0; b < 4; b++)
      bank_queue_fold(b, (b + 1) % 2);
  endtask

  // Phase y sends and receives 39 single points of one bank (x 3..15, three
  // z eight apart), so every request is one operation in that bank. The -y
  // flits wait in their slots for the late -x neighbour, and from the
  // phase x barrier on both fold sources queue in that bank alone. Phase z
  // clears the receive rows at z 0..2 and sends their z 16..18.
  task automatic bank_queue_fold(int bank, int epoch);
    descriptor_t walks[6];
    int send_y[4] = '{18, 16, 17, 17};
    int send_z[4] = '{0, 0, 0, 2};
    int receive_y[4] = '{1, 0, 0, 1};
    int receive_z[4] = '{2, 0, 1, 0};
    bit [15:0] spaced;
    bit [15:0] single;
    bit [15:0] planes;
    bit [15:0] three;
    bit [31:0] stalls;
    string what;

    what = $sformatf("bank %0d queue walks", bank);
    spaced = make_loop(2, 8, -24);
    single = make_loop(0, 1, -1);
    planes = make_loop(12, 1, -13);
    three = make_loop(2, 1, -3);
    walks[0] = make_descriptor(16, 3, 6, make_loop(3, 1, -4), single, three);
    walks[1] = make_descriptor(0, 3, 6, make_loop(3, 1, -4), single, three);
    walks[2] = make_descriptor(3, send_y[bank], send_z[bank], spaced, single, planes);
    walks[3] = make_descriptor(3, receive_y[bank], receive_z[bank], spaced, single, planes);
    walks[4] = make_descriptor(3, receive_y[bank], 16, three, single, planes);
    walks[5] = make_descriptor(3, receive_y[bank], 0, three, single, planes);

    // only the registers that differ from the last fold
    for (int n = 0; n < 6; n++) begin
      for (int w = 0; w < 4; w++)
        if (descriptor_register(walks[n], w) != descriptor_register(descriptors[n], w))
          apb_write(DESCRIPTORS + 12'(16 * n + 4 * w), descriptor_register(walks[n], w));
      descriptors[n] = walks[n];
    end

    spread_walked_points(walks);
    clear_flags();

    set_skews(100, -340, 0, 0, 0, 0);
    launch_fold(epoch);
    finish_fold(3000, what);
    set_skews(0, 0, 0, 0, 0, 0);
    if (send_flits[1] != 10 || receive_flits[1] != 10 || read_banks[1] != 4'(1 << bank))
      bench_error({what, " set up"});

    // Both queues of the bank stay backlogged for about 78 cycles after the
    // barrier, while the bank grants them in turn.
    apb_read(STALLS + 12'(4 * bank), stalls);
    $display("%s: %0d stall cycles in bank %0d", what, stalls[15:0], bank);
    if (stalls[15:0] < 70)
      bench_error($sformatf("%s: STALLS bank %0d is %0d, expected at least 70", what, bank, stalls[15:0]));
  endtask

  // Two points on every point of the six walks, then wait until the spread
  // queues are empty.
  task automatic spread_walked_points(descriptor_t walks[6]);
    int points[$];
    spread_hold = 1'b1;
    for (int n = 0; n < 6; n++) begin
      walk(walks[n], points);
      foreach (points[j])
        for (int k = 0; k < 2; k++)
          queue_point((j + k) % 4, points[j], random_value());
    end
    wait_cycles(1);
    spread_hold = 1'b0;
    wait_spread_empty(1000);
  endtask

  task automatic small_walk_fold(descriptor_t walks[6], int epoch, string what);
    write_descriptors(walks);
    check_descriptors(what);
    spread_walked_points(walks);
    launch_fold(epoch);
    finish_fold(3000, what);
  endtask

  task automatic conflict_burst(int bank);
    IntQueue bank_points;
    int clip_index[4];
    int burst;
    bit [31:0] stalls;
    int low;
    int high;

    // Four streams into one bank keep a request waiting in every cycle. The
    // last three points of each stream clip a word of their own in plane
    // x = 16, and they are still queued when the streams stop.
    clear_flags();
    bank_points = new();
    for (int i = 0; i < 3579; i++)
      if (index_bank(i) == bank)
        bank_points.push(shell_coordinate[i]);
    for (int s = 0; s < 4; s++)
      clip_index[s] = 3580 + 8 * s + 2 * ((bank - 2) & 3);
    burst = 2200;
    spread_hold = 1'b1;
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < burst / 4 - 3; k++)
        queue_point(s, bank_points.at($urandom_range(bank_points.size() - 1)), random_value());
      for (int k = 0; k < 3; k++)
        queue_point(s, shell_coordinate[clip_index[s]], 32'h7000_0000);
    end
    wait_cycles(1);
    spread_hold = 1'b0;
    wait_spread_empty(4000);

    // idle, then the queued points must have been added
    wait_cycles(300);
    if (saturated_expected != 4'(1 << bank))
      bench_error("conflict burst set up");
    check_counters($sformatf("after the conflict burst into bank %0d", bank));
    for (int b = 0; b < 4; b++) begin
      apb_read(STALLS + 12'(4 * b), stalls);
      $display("bank %0d stall cycles %0d", b, stalls[15:0]);
      low = b == bank ? burst - 2 : 0;
      high = b == bank ? burst : 0;
      if (stalls[15:0] < low || stalls[15:0] > high)
        bench_error($sformatf("STALLS bank %0d is %0d, expected %0d to %0d", b, stalls[15:0], low, high));
    end
  endtask

  task automatic slow_neighbour_fold();
    // slow -x and -y senders, and an early -z sender whose flits wait in
    // their slots for the phase y barrier
    queue_random_points(1200);
    wait_spread_empty(3000);
    slow_gap = '{9, 9, 0};
    slow_pause_index = '{90, 100, -1};
    slow_pause_cycles = 300;
    set_skews(0, 0, -300, 0, 0, 0);
    launch_fold(1);
    finish_fold(8000, "slow neighbours");
    slow_gap = '{0, 0, 0};
    slow_pause_index = '{-1, -1, -1};
  endtask

`ifdef HFU_LINK_RACE
  task automatic test_link_race();
    flit_t stray;
    IntQueue values;

    // START acknowledged and done
    queue_random_points(400);
    wait_spread_empty(2000);
    set_skews(0, 0, 0, 0, 0, 0);
    launch_fold(1);
    finish_fold(2000, "fold before the APB reset");
    check_held_command(1'b1, 1'b0, "START");
    apb_reset_late_request("START");
    apb_expect(STATUS, 32'h2, 32'h3, "STATUS after the APB reset behind a START");

    // CLEAR acknowledged, then fresh counts
    clear_flags();
    check_held_command(1'b0, 1'b1, "CLEAR");
    spread_hold = 1'b1;
    queue_point(0, make_coord(5, 5, 5), 32'd21);
    queue_point(1, make_coord(19, 0, 0), 32'd22);
    queue_point(2, make_coord(0, 20, 0), 32'd23);
    wait_cycles(1);
    spread_hold = 1'b0;
    wait_spread_empty(200);
    values = new();
    for (int k = 1; k <= 4; k++)
      values.push(k);
    for (int k = 0; k < 2; k++) begin
      stray = pack_flit(values, 0, k, 0);
      node_flit_fifo.push_back(stray);
      node_flit_stray.push_back(1'b1);
      flit_drops_expected++;
    end
    wait_cycles(20);
    check_counters("before the APB reset behind a CLEAR");
    apb_reset_late_request("CLEAR");
    check_counters("after the APB reset behind a CLEAR");
    apb_expect(STATUS, 32'h2, 32'h3, "STATUS after the APB reset behind a CLEAR");

    // a new start is taken
    queue_random_points(400);
    wait_spread_empty(2000);
    launch_fold(0);
    finish_fold(2000, "fold after the APB resets");

    // core reset one pclk edge after a snapshot
    core_reset_late_request();
    apb_expect(STATUS, 32'h0, 32'h0000_0f03, "STATUS after the core reset behind a snapshot");
    check_counters("after the core reset behind a snapshot");

    queue_random_points(400);
    wait_spread_empty(2000);
    launch_fold(1);
    finish_fold(2000, "fold after the core reset");
  endtask

  task automatic check_held_command(bit start, bit clear, string what);
    repeat (4) @(posedge pclk);
    if (dut.u_apb.command_toggle !== 1'b1 || dut.u_core_control.command_acknowledge !== 1'b1 || dut.u_apb.command_in_flight !== 1'b0
        || dut.u_apb.command_start !== start || dut.u_apb.command_clear !== clear)
      bench_error($sformatf("link_race set up: %s not held with the toggle high and acknowledged", what));
  endtask

  // The core's request synchroniser keeps its first stage low over the
  // first clk edge after the request rises, so the request resolves exactly
  // one cycle later than the toggle cleared on the same pclk edge.
  task automatic apb_reset_late_request(string what);
    bit forced;
    forced = 1'b0;
    watched_epoch = dut.u_core_control.fold_epoch;
    spread_ready_dropped = 1'b0;
    command_race_seen = 1'b0;
    command_sync_previous = dut.u_core_control.u_command_sync.second_stage;
    command_watch = 1'b1;
    fork
      begin
        @(posedge dut.u_apb.link_request);
        force dut.u_core_control.u_link.u_request_sync.first_stage = 1'b0;
        @(posedge clk);
        #(period_ns / 4.0);
        release dut.u_core_control.u_link.u_request_sync.first_stage;
        forced = 1'b1;
      end
    join_none
    apb_reset_assert();
    repeat (6) @(posedge pclk);
    apb_reset_release();
    wait_cycles(150);
    command_watch = 1'b0;
    if (!forced)
      bench_error($sformatf("link_race set up: no reset link request after the APB reset behind a %s", what));
    if (!command_race_seen)
      bench_error($sformatf("link_race set up: the cleared %s toggle did not reach the core ahead of the request", what));
  endtask

  // The APB side's request synchroniser is held the same way, at the first
  // pclk edge after the core's request rises. The reset clears a toggle
  // that the APB side has sampled high but not yet acknowledged.
  task automatic core_reset_late_request();
    bit forced;
    forced = 1'b0;
    status_race_seen = 1'b0;
    wait_cycles(20);
    @(posedge dut.u_core_control.status_toggle);
    @(posedge pclk);
    fork
      begin
        @(posedge dut.u_core_control.link_request);
        force dut.u_apb.u_link.u_request_sync.first_stage = 1'b0;
        if (dut.u_apb.status_acknowledge !== 1'b0 || dut.u_core_control.status_toggle !== 1'b0)
          bench_error("link_race set up: the core reset did not clear an unacknowledged status toggle");
        status_sync_previous = dut.u_apb.u_status_sync.second_stage;
        status_watch = 1'b1;
        @(posedge pclk);
        #1;
        release dut.u_apb.u_link.u_request_sync.first_stage;
        forced = 1'b1;
      end
    join_none
    core_reset_assert();
    wait_cycles(60);
    core_reset_release();
    while (spread_ready == 0)
      @(posedge clk);
    if (!forced)
      bench_error("link_race set up: no reset link request after the core reset");
    if (status_watch || !status_race_seen)
      bench_error("link_race set up: the cleared status toggle did not reach the APB side ahead of the request");
    first_status_read("after the core reset behind a snapshot");
  endtask
`endif

  // MAIN
  initial begin
    int coordinates;
    string tests[$];
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    coordinates = 0;
    for (int c = 0; c < 32768; c++)
      if (coord_index(c) >= 0) begin
        shell_coordinate[coord_index(c)] = c;
        coordinates++;
      end
    if (coordinates != SHELL_POINTS || shell_index(16, 16, 16) != 3899)
      bench_error("shell index reference is wrong");
    for (int n = 0; n < 6; n++)
      descriptors[n] = reset_descriptor(n);
    for (int s = 0; s < 4; s++) begin
      spread_coords[s] = new();
      spread_values[s] = new();
    end
    for (int p = 0; p < 3; p++) begin
      fold_in[p] = new();
      fold_out[p] = new();
    end
    fold_armed[0] = 1'b0;
    fold_armed[1] = 1'b0;
    for (int p = 0; p < 3; p++)
      next_down[p] = null;
    clear_core_reference();

    power_up();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    // A run may name several tests, separated by commas, because the
    // sign-off bench takes at most twelve runs.
    tests.push_back("");
    for (int i = 0; i < test_name.len(); i++)
      if (test_name[i] == ",")
        tests.push_back("");
      else
        tests[tests.size() - 1] = {tests[tests.size() - 1], test_name.substr(i, i)};
    foreach (tests[t])
      case (tests[t])
        "workload": test_workload();
        "stream": test_stream();
        "same_address": test_same_address();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "saturation": test_saturation();
        "errors": test_errors();
        "drain_stall": test_drain_stall();
        "drain_hold": test_drain_hold();
        "command_race": test_command_race();
        "skew": test_skew();
        "two_folds": test_two_folds();
        "descriptors": test_descriptors();
        "read_queue": test_read_queue();
`ifdef HFU_LINK_RACE
        "link_race": test_link_race();
`endif
        default: bench_error({"unknown test ", tests[t]});
      endcase
    wait_cycles(20);
    $display("%0d cycles", cycle);
    finish_bench();
  end

endmodule
