// Roslyn-HFU top level with the crossbar, the network registers and the APB registers.
module roslyn_hfu (
  input  logic [3:0]    spread_valid,
  output logic [3:0]    spread_ready,
  input  logic [59:0]   spread_coord,
  input  logic [127:0]  spread_value,
  input  logic          noc_in_valid,
  input  logic [135:0]  noc_in_flit,
  output logic          noc_in_credit_valid,
  output logic [2:0]    noc_in_credit_tag,
  output logic          noc_out_valid,
  output logic [135:0]  noc_out_flit,
  input  logic          noc_out_credit_valid,
  input  logic [2:0]    noc_out_credit_tag,
  output logic          drain_valid,
  input  logic          drain_ready,
  output logic [255:0]  drain_data,
  output logic [11:0]   drain_addr,
  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // CORE RESET
  logic       core_reset_synchronised;
  logic       core_force;
  logic       core_reset;
  logic       core_ports_off;
  logic [2:0] core_reset_hold;
  logic       core_reset_next;
  logic [3:0] bank_reset;
  logic       fold_reset;

  hfu_reset_sync u_core_reset_sync (
    .clk(clk),
    .reset_n_in(rst_n),
    .reset_out(core_reset_synchronised)
  );

  assign core_force = test_mode ? !rst_n : core_reset_synchronised;

  // The reset is held four cycles past the synchroniser, so that partitions whose clocks start on
  // the wake path still see several edges in reset.
  always_ff @(posedge clk) begin
    if (core_force) begin
      core_reset_hold <= 3'd4;
    end else if (core_reset_hold != 3'd0) begin
      core_reset_hold <= core_reset_hold - 3'd1;
    end
  end

  assign core_reset_next = core_force || core_reset_hold != 3'd0;

  (* keep *)
  always_ff @(posedge clk) begin
    core_reset <= core_reset_next;
  end

  // PARTITION RESET STAGES
  // Each partition gets its own reset register, kept through synthesis so that it is placed
  // beside that partition's reset pin. Merged into one, the register drove all five partitions
  // across the die.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank_reset
    logic stage;

    (* keep *)
    always_ff @(posedge clk) begin
      stage <= core_reset_next;
    end

    assign bank_reset[bank] = stage;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    fold_reset <= core_reset_next;
  end

  // Ports stay forced through the registered reset, because a register may still load from the
  // state before reset at the edge where the synchroniser output rises.
  assign core_ports_off = core_force || core_reset;

  // APB RESET
  logic apb_reset_synchronised;
  logic apb_force;
  logic apb_reset;
  logic apb_ports_off;

  hfu_reset_sync u_apb_reset_sync (
    .clk(pclk),
    .reset_n_in(presetn),
    .reset_out(apb_reset_synchronised)
  );

  assign apb_force = test_mode ? !presetn : apb_reset_synchronised;

  always_ff @(posedge pclk) begin
    apb_reset <= apb_force;
  end

  assign apb_ports_off = apb_force || apb_reset;

  // PARTITION SIGNALS
  logic [3:0]   bank_spread_valid [4];
  logic [39:0]  bank_spread_address [4];
  logic [3:0]   bank_spread_half [4];
  logic [127:0] bank_spread_value [4];
  logic [5:0]   bank_credit [4];
  logic         bank_return_valid [4];
  logic         bank_return_source [4];
  logic [4:0]   bank_return_tag [4];
  logic [63:0]  bank_return_data [4];
  logic [5:0]   bank_quiet [4];
  logic [3:0]   bank_ready;
  logic [3:0]   bank_saturated;
  logic [3:0]   bank_stall;
  logic [7:0]   bank_scan_out [4];
  logic [3:0]   bank_wake;

  logic         fold_wake;
  logic [7:0]   fold_scan_out;
  logic         fold_start;
  logic         fold_epoch;
  logic [377:0] fold_descriptors;
  logic         fold_busy;
  logic         fold_busy_registered;
  logic [1:0]   fold_phase;
  logic         fold_flit_valid;
  logic [135:0] fold_flit;
  logic         fold_credit_out_valid;
  logic [1:0]   fold_credit_out_phase;
  logic [2:0]   fold_credit;
  logic         fold_flit_out_valid;
  logic [135:0] fold_flit_out;
  logic         fold_drain_valid;
  logic         fold_drain_ready;
  logic [255:0] fold_drain_data;
  logic [11:0]  fold_drain_address;
  logic         fold_parity_error;
  logic [15:0]  fold_read_latency;

  logic         accumulate_request_valid;
  logic         accumulate_request_ready;
  logic [14:0]  accumulate_request_coord;
  logic [2:0]   accumulate_request_count;
  logic [127:0] accumulate_request_value;
  logic [3:0]   accumulate_request_final;
  logic [3:0]   accumulate_request_tag;
  logic         read_request_valid;
  logic         read_request_ready;
  logic [14:0]  read_request_coord;
  logic [2:0]   read_request_count;
  logic [3:0]   read_request_tag;

  // CONTROL AND STATUS CROSSING
  logic         apb_link_request;
  logic         apb_link_acknowledge;
  logic         core_link_request;
  logic         core_link_acknowledge;
  logic         command_toggle;
  logic         command_start;
  logic         command_epoch;
  logic         command_clear;
  logic         command_acknowledge;
  logic [377:0] apb_descriptors;
  logic         status_toggle;
  logic         status_acknowledge;
  logic         status_busy;
  logic         status_done;
  logic [1:0]   status_phase;
  logic [3:0]   status_saturated;
  logic [15:0]  status_coord_errors;
  logic [15:0]  status_flit_drops;
  logic [15:0]  status_parity_errors;
  logic [15:0]  status_read_latency;
  logic [63:0]  status_stalls;
  logic         status_core_ready;
  logic         status_command_seen;

  hfu_apb u_apb (
    .pclk(pclk),
    .reset(apb_reset),
    .force_idle(apb_ports_off),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .link_request(apb_link_request),
    .link_acknowledge(apb_link_acknowledge),
    .core_link_request(core_link_request),
    .core_link_acknowledge(core_link_acknowledge),
    .command_toggle(command_toggle),
    .command_start(command_start),
    .command_epoch(command_epoch),
    .command_clear(command_clear),
    .command_acknowledge(command_acknowledge),
    .descriptors(apb_descriptors),
    .status_toggle(status_toggle),
    .status_acknowledge(status_acknowledge),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_phase(status_phase),
    .status_saturated(status_saturated),
    .status_coord_errors(status_coord_errors),
    .status_flit_drops(status_flit_drops),
    .status_parity_errors(status_parity_errors),
    .status_read_latency(status_read_latency),
    .status_stalls(status_stalls),
    .status_core_ready(status_core_ready),
    .status_command_seen(status_command_seen)
  );

  // CORE CONTROL
  logic       command_pending;
  logic       saturated_clear;
  logic       ports_enabled;
  logic       spread_quiet;
  logic       spread_enable;
  logic [2:0] coord_error_count;
  logic       flit_drop;
  logic       sequencer_active;
  logic       drain_empty;

  hfu_core_control u_core_control (
    .clk(clk),
    .reset(core_reset),
    .link_request(core_link_request),
    .link_acknowledge(core_link_acknowledge),
    .apb_link_request(apb_link_request),
    .apb_link_acknowledge(apb_link_acknowledge),
    .command_toggle(command_toggle),
    .command_start(command_start),
    .command_epoch(command_epoch),
    .command_clear(command_clear),
    .command_acknowledge(command_acknowledge),
    .apb_descriptors(apb_descriptors),
    .command_pending(command_pending),
    .status_toggle(status_toggle),
    .status_acknowledge(status_acknowledge),
    .status_busy(status_busy),
    .status_done(status_done),
    .status_phase(status_phase),
    .status_saturated(status_saturated),
    .status_coord_errors(status_coord_errors),
    .status_flit_drops(status_flit_drops),
    .status_parity_errors(status_parity_errors),
    .status_read_latency(status_read_latency),
    .status_stalls(status_stalls),
    .status_core_ready(status_core_ready),
    .status_command_seen(status_command_seen),
    .bank_ready(bank_ready),
    .bank_saturated(bank_saturated),
    .bank_stall(bank_stall),
    .saturated_clear(saturated_clear),
    .ports_enabled(ports_enabled),
    .spread_quiet(spread_quiet),
    .spread_enable(spread_enable),
    .coord_error_count(coord_error_count),
    .flit_drop(flit_drop),
    .fold_start(fold_start),
    .fold_epoch(fold_epoch),
    .fold_descriptors(fold_descriptors),
    .fold_busy(fold_busy),
    .fold_phase(fold_phase),
    .fold_parity_error(fold_parity_error),
    .fold_read_latency(fold_read_latency),
    .drain_empty(drain_empty),
    .fold_busy_registered(fold_busy_registered),
    .sequencer_active(sequencer_active)
  );

  // SPREAD PORTS
  logic [3:0]  spread_ready_register;
  logic [3:0]  spread_link_valid [4];
  logic [9:0]  spread_link_address [4];
  logic        spread_link_half [4];
  logic [31:0] spread_link_value [4];
  logic [3:0]  coord_error;
  logic [3:0]  spread_staged;
  logic [3:0]  spread_idle;

  for (genvar s = 0; s < 4; s++) begin : g_spread
    logic [3:0] credit;

    for (genvar b = 0; b < 4; b++) begin : g_credit
      assign credit[b] = bank_credit[b][s];
    end

    hfu_spread_port u_port (
      .clk(clk),
      .reset(core_reset),
      .force_idle(core_ports_off),
      .accept_enable(spread_enable),
      .in_valid(spread_valid[s]),
      .in_ready(spread_ready_register[s]),
      .in_coord(spread_coord[15 * s +: 15]),
      .in_value(spread_value[32 * s +: 32]),
      .bank_credit(credit),
      .link_valid(spread_link_valid[s]),
      .link_address(spread_link_address[s]),
      .link_half(spread_link_half[s]),
      .link_value(spread_link_value[s]),
      .coord_error(coord_error[s]),
      .staged(spread_staged[s]),
      .idle(spread_idle[s])
    );
  end

  assign spread_ready = core_ports_off ? 4'd0 : spread_ready_register;
  assign coord_error_count = 3'(coord_error[0]) + 3'(coord_error[1]) + 3'(coord_error[2]) + 3'(coord_error[3]);

  // FOLD MAPPERS
  logic [3:0]   accumulate_credit;
  logic [3:0]   accumulate_bank_quiet;
  logic [3:0]   accumulate_link_valid;
  logic [39:0]  accumulate_link_address;
  logic [255:0] accumulate_link_value;
  logic [7:0]   accumulate_link_clear;
  logic [19:0]  accumulate_link_tag;
  logic         accumulate_quiet;
  logic         accumulate_idle;

  logic [3:0]   read_credit;
  logic [3:0]   read_bank_quiet;
  logic [3:0]   read_link_valid;
  logic [39:0]  read_link_address;
  logic [7:0]   read_link_clear;
  logic [19:0]  read_link_tag;
  logic         read_quiet;
  logic         read_idle;

  for (genvar b = 0; b < 4; b++) begin : g_fold_credit
    assign accumulate_credit[b] = bank_credit[b][4];
    assign read_credit[b] = bank_credit[b][5];
    assign accumulate_bank_quiet[b] = bank_quiet[b][4];
    assign read_bank_quiet[b] = bank_quiet[b][5];
  end

  hfu_request_mapper #(.READ_SOURCE(1'b0)) u_accumulate_mapper (
    .clk(clk),
    .reset(core_reset),
    .reset_pin_n(rst_n),
    .accept_enable(ports_enabled),
    .request_valid(accumulate_request_valid),
    .request_ready(accumulate_request_ready),
    .request_coord(accumulate_request_coord),
    .request_count(accumulate_request_count),
    .request_value(accumulate_request_value),
    .request_final(accumulate_request_final),
    .request_tag(accumulate_request_tag),
    .bank_credit(accumulate_credit),
    .bank_quiet(accumulate_bank_quiet),
    .link_valid(accumulate_link_valid),
    .link_address(accumulate_link_address),
    .link_value(accumulate_link_value),
    .link_clear(accumulate_link_clear),
    .link_tag(accumulate_link_tag),
    .quiet(accumulate_quiet),
    .idle(accumulate_idle)
  );

  hfu_request_mapper #(.READ_SOURCE(1'b1)) u_read_mapper (
    .clk(clk),
    .reset(core_reset),
    .reset_pin_n(rst_n),
    .accept_enable(ports_enabled),
    .request_valid(read_request_valid),
    .request_ready(read_request_ready),
    .request_coord(read_request_coord),
    .request_count(read_request_count),
    .request_value(128'd0),
    .request_final(4'd0),
    .request_tag(read_request_tag),
    .bank_credit(read_credit),
    .bank_quiet(read_bank_quiet),
    .link_valid(read_link_valid),
    .link_address(read_link_address),
    .link_value(),
    .link_clear(read_link_clear),
    .link_tag(read_link_tag),
    .quiet(read_quiet),
    .idle(read_idle)
  );

  // START QUIET CHECK
  logic [3:0] bank_spread_quiet;

  for (genvar b = 0; b < 4; b++) begin : g_spread_quiet
    assign bank_spread_quiet[b] = bank_quiet[b][3:0] == 4'b1111;
  end

  assign spread_quiet = spread_idle == 4'b1111 && bank_spread_quiet == 4'b1111;

  // NETWORK
  logic noc_in_credit_valid_register;
  logic noc_out_valid_register;

  hfu_network u_network (
    .clk(clk),
    .reset(core_reset),
    .ports_enabled(ports_enabled),
    .fold_busy(fold_busy_registered),
    .fold_epoch(fold_epoch),
    .clear_other_epoch(fold_start),
    .noc_in_valid(noc_in_valid),
    .noc_in_flit(noc_in_flit),
    .noc_in_credit_valid(noc_in_credit_valid_register),
    .noc_in_credit_tag(noc_in_credit_tag),
    .noc_out_valid(noc_out_valid_register),
    .noc_out_flit(noc_out_flit),
    .noc_out_credit_valid(noc_out_credit_valid),
    .noc_out_credit_tag(noc_out_credit_tag),
    .fold_flit_valid(fold_flit_valid),
    .fold_flit(fold_flit),
    .fold_credit(fold_credit),
    .fold_credit_out_valid(fold_credit_out_valid),
    .fold_credit_out_phase(fold_credit_out_phase),
    .fold_flit_out_valid(fold_flit_out_valid),
    .fold_flit_out(fold_flit_out),
    .flit_drop(flit_drop)
  );

  assign noc_in_credit_valid = noc_in_credit_valid_register && !core_ports_off;
  assign noc_out_valid = noc_out_valid_register && !core_ports_off;

  // DRAIN
  logic drain_valid_register;

  hfu_drain_port u_drain_port (
    .clk(clk),
    .reset(core_reset),
    .fold_valid(fold_drain_valid),
    .fold_ready(fold_drain_ready),
    .fold_data(fold_drain_data),
    .fold_address(fold_drain_address),
    .drain_valid(drain_valid_register),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_addr(drain_addr),
    .empty(drain_empty)
  );

  assign drain_valid = drain_valid_register && !core_ports_off;

  // BANK LINKS
  for (genvar b = 0; b < 4; b++) begin : g_bank_link
    for (genvar s = 0; s < 4; s++) begin : g_source
      assign bank_spread_valid[b][s] = spread_link_valid[s][b];
      assign bank_spread_address[b][10 * s +: 10] = spread_link_address[s];
      assign bank_spread_half[b][s] = spread_link_half[s];
      assign bank_spread_value[b][32 * s +: 32] = spread_link_value[s];
    end
  end

  // WAKE
  logic core_wake;
  logic fold_activity;
  logic request_staged;

  assign core_wake = core_force || core_reset || !ports_enabled || sequencer_active || fold_busy
                     || fold_busy_registered || command_pending;
  assign request_staged = spread_staged != 4'd0 || accumulate_request_valid || read_request_valid
                          || !accumulate_idle || !read_idle;
  assign fold_activity = core_force || core_reset || sequencer_active || fold_busy || fold_busy_registered;

  for (genvar b = 0; b < 4; b++) begin : g_bank_wake
    logic activity;
    logic linked;

    assign linked = accumulate_link_valid[b] || read_link_valid[b] || bank_spread_valid[b] != 4'd0;
    assign activity = core_wake || request_staged || linked || bank_quiet[b] != 6'b111111;

    hfu_wake u_wake (
      .clk(clk),
      .activity(activity),
      .wake(bank_wake[b])
    );
  end

  hfu_wake u_fold_wake (
    .clk(clk),
    .activity(fold_activity),
    .wake(fold_wake)
  );

  // BANK PARTITIONS
  logic [7:0] bank_scan_in [4];

  assign bank_scan_in[0] = scan_in;
  assign bank_scan_in[1] = bank_scan_out[0];
  assign bank_scan_in[2] = bank_scan_out[1];
  assign bank_scan_in[3] = bank_scan_out[2];

  hfu_bank u_bank0 (
    .clk(clk),
    .reset(bank_reset[0]),
    .wake(bank_wake[0]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[0]),
    .scan_out(bank_scan_out[0]),
    .spread_valid(bank_spread_valid[0]),
    .spread_address(bank_spread_address[0]),
    .spread_half(bank_spread_half[0]),
    .spread_value(bank_spread_value[0]),
    .accumulate_valid(accumulate_link_valid[0]),
    .accumulate_address(accumulate_link_address[9:0]),
    .accumulate_value(accumulate_link_value[63:0]),
    .accumulate_clear(accumulate_link_clear[1:0]),
    .accumulate_tag(accumulate_link_tag[4:0]),
    .read_valid(read_link_valid[0]),
    .read_address(read_link_address[9:0]),
    .read_clear(read_link_clear[1:0]),
    .read_tag(read_link_tag[4:0]),
    .credit(bank_credit[0]),
    .return_valid(bank_return_valid[0]),
    .return_source(bank_return_source[0]),
    .return_tag(bank_return_tag[0]),
    .return_data(bank_return_data[0]),
    .quiet(bank_quiet[0]),
    .ready(bank_ready[0]),
    .saturated(bank_saturated[0]),
    .saturated_clear(saturated_clear),
    .stall(bank_stall[0])
  );

  hfu_bank u_bank1 (
    .clk(clk),
    .reset(bank_reset[1]),
    .wake(bank_wake[1]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[1]),
    .scan_out(bank_scan_out[1]),
    .spread_valid(bank_spread_valid[1]),
    .spread_address(bank_spread_address[1]),
    .spread_half(bank_spread_half[1]),
    .spread_value(bank_spread_value[1]),
    .accumulate_valid(accumulate_link_valid[1]),
    .accumulate_address(accumulate_link_address[19:10]),
    .accumulate_value(accumulate_link_value[127:64]),
    .accumulate_clear(accumulate_link_clear[3:2]),
    .accumulate_tag(accumulate_link_tag[9:5]),
    .read_valid(read_link_valid[1]),
    .read_address(read_link_address[19:10]),
    .read_clear(read_link_clear[3:2]),
    .read_tag(read_link_tag[9:5]),
    .credit(bank_credit[1]),
    .return_valid(bank_return_valid[1]),
    .return_source(bank_return_source[1]),
    .return_tag(bank_return_tag[1]),
    .return_data(bank_return_data[1]),
    .quiet(bank_quiet[1]),
    .ready(bank_ready[1]),
    .saturated(bank_saturated[1]),
    .saturated_clear(saturated_clear),
    .stall(bank_stall[1])
  );

  hfu_bank u_bank2 (
    .clk(clk),
    .reset(bank_reset[2]),
    .wake(bank_wake[2]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[2]),
    .scan_out(bank_scan_out[2]),
    .spread_valid(bank_spread_valid[2]),
    .spread_address(bank_spread_address[2]),
    .spread_half(bank_spread_half[2]),
    .spread_value(bank_spread_value[2]),
    .accumulate_valid(accumulate_link_valid[2]),
    .accumulate_address(accumulate_link_address[29:20]),
    .accumulate_value(accumulate_link_value[191:128]),
    .accumulate_clear(accumulate_link_clear[5:4]),
    .accumulate_tag(accumulate_link_tag[14:10]),
    .read_valid(read_link_valid[2]),
    .read_address(read_link_address[29:20]),
    .read_clear(read_link_clear[5:4]),
    .read_tag(read_link_tag[14:10]),
    .credit(bank_credit[2]),
    .return_valid(bank_return_valid[2]),
    .return_source(bank_return_source[2]),
    .return_tag(bank_return_tag[2]),
    .return_data(bank_return_data[2]),
    .quiet(bank_quiet[2]),
    .ready(bank_ready[2]),
    .saturated(bank_saturated[2]),
    .saturated_clear(saturated_clear),
    .stall(bank_stall[2])
  );

  hfu_bank u_bank3 (
    .clk(clk),
    .reset(bank_reset[3]),
    .wake(bank_wake[3]),
    .scan_en(scan_en),
    .scan_in(bank_scan_in[3]),
    .scan_out(bank_scan_out[3]),
    .spread_valid(bank_spread_valid[3]),
    .spread_address(bank_spread_address[3]),
    .spread_half(bank_spread_half[3]),
    .spread_value(bank_spread_value[3]),
    .accumulate_valid(accumulate_link_valid[3]),
    .accumulate_address(accumulate_link_address[39:30]),
    .accumulate_value(accumulate_link_value[255:192]),
    .accumulate_clear(accumulate_link_clear[7:6]),
    .accumulate_tag(accumulate_link_tag[19:15]),
    .read_valid(read_link_valid[3]),
    .read_address(read_link_address[39:30]),
    .read_clear(read_link_clear[7:6]),
    .read_tag(read_link_tag[19:15]),
    .credit(bank_credit[3]),
    .return_valid(bank_return_valid[3]),
    .return_source(bank_return_source[3]),
    .return_tag(bank_return_tag[3]),
    .return_data(bank_return_data[3]),
    .quiet(bank_quiet[3]),
    .ready(bank_ready[3]),
    .saturated(bank_saturated[3]),
    .saturated_clear(saturated_clear),
    .stall(bank_stall[3])
  );

  // FOLD PARTITION
  hfu_fold u_fold (
    .clk(clk),
    .reset(fold_reset),
    .wake(fold_wake),
    .scan_en(scan_en),
    .scan_in(bank_scan_out[3]),
    .scan_out(fold_scan_out),
    .start(fold_start),
    .epoch(fold_epoch),
    .descriptors(fold_descriptors),
    .busy(fold_busy),
    .phase(fold_phase),
    .flit_in_valid(fold_flit_valid),
    .flit_in(fold_flit),
    .credit_out_valid(fold_credit_out_valid),
    .credit_out_phase(fold_credit_out_phase),
    .credit_in(fold_credit),
    .flit_out_valid(fold_flit_out_valid),
    .flit_out(fold_flit_out),
    .accumulate_request_valid(accumulate_request_valid),
    .accumulate_request_ready(accumulate_request_ready),
    .accumulate_request_coord(accumulate_request_coord),
    .accumulate_request_count(accumulate_request_count),
    .accumulate_request_value(accumulate_request_value),
    .accumulate_request_final(accumulate_request_final),
    .accumulate_request_tag(accumulate_request_tag),
    .read_request_valid(read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_coord(read_request_coord),
    .read_request_count(read_request_count),
    .read_request_tag(read_request_tag),
    .return_valid({bank_return_valid[3], bank_return_valid[2], bank_return_valid[1], bank_return_valid[0]}),
    .return_source({bank_return_source[3], bank_return_source[2], bank_return_source[1], bank_return_source[0]}),
    .return_tag({bank_return_tag[3], bank_return_tag[2], bank_return_tag[1], bank_return_tag[0]}),
    .return_data({bank_return_data[3], bank_return_data[2], bank_return_data[1], bank_return_data[0]}),
    .accumulate_quiet(accumulate_quiet),
    .read_quiet(read_quiet),
    .drain_valid(fold_drain_valid),
    .drain_ready(fold_drain_ready),
    .drain_data(fold_drain_data),
    .drain_address(fold_drain_address),
    .parity_error(fold_parity_error),
    .read_latency(fold_read_latency)
  );

  assign scan_out = fold_scan_out;

endmodule
