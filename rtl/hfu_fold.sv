// Fold partition: halo send and receive walks, barriers and the fused drain.
module hfu_fold (
  input  logic         clk,
  input  logic         reset,
  input  logic         wake,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         start,
  input  logic         epoch,
  input  logic [377:0] descriptors,
  output logic         busy,
  output logic [1:0]   phase,
  input  logic         flit_in_valid,
  input  logic [135:0] flit_in,
  output logic         credit_out_valid,
  output logic [1:0]   credit_out_phase,
  input  logic [2:0]   credit_in,
  output logic         flit_out_valid,
  output logic [135:0] flit_out,
  output logic         accumulate_request_valid,
  input  logic         accumulate_request_ready,
  output logic [14:0]  accumulate_request_coord,
  output logic [2:0]   accumulate_request_count,
  output logic [127:0] accumulate_request_value,
  output logic [3:0]   accumulate_request_final,
  output logic [3:0]   accumulate_request_tag,
  output logic         read_request_valid,
  input  logic         read_request_ready,
  output logic [14:0]  read_request_coord,
  output logic [2:0]   read_request_count,
  output logic [3:0]   read_request_tag,
  input  logic [3:0]   return_valid,
  input  logic [3:0]   return_source,
  input  logic [19:0]  return_tag,
  input  logic [255:0] return_data,
  input  logic         accumulate_quiet,
  input  logic         read_quiet,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic [11:0]  drain_address,
  output logic         parity_error,
  output logic [15:0]  read_latency
);

  // Chains are stitched after synthesis.
  assign scan_out = 8'd0;

  // ROOT CLOCK GATE
  logic clock_enable;
  logic fold_clk;

  always_ff @(posedge clk) begin
    clock_enable <= wake;
  end

  hfu_clock_gate u_root_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(scan_en),
    .gated_clk(fold_clk)
  );

  // RETURN REGISTER
  logic [3:0]   returned_valid;
  logic [3:0]   returned_source;
  logic [19:0]  returned_tag;
  logic [255:0] returned_data;

  always_ff @(posedge fold_clk) begin
    if (reset) begin
      returned_valid <= 4'd0;
    end else begin
      returned_valid <= return_valid;
    end
  end

  // The payload is loaded every cycle, without an enable: return_valid
  // arrives late in the cycle (the bank's output budget), too late for the
  // enable of a clock gate, and every reader qualifies the payload with
  // returned_valid.
  always_ff @(posedge fold_clk) begin
    returned_source <= return_source;
    returned_tag    <= return_tag;
    returned_data   <= return_data;
  end

  // DESCRIPTORS
  logic [188:0] send_descriptors;
  logic [188:0] receive_descriptors;

  assign send_descriptors = {descriptors[314:252], descriptors[188:126], descriptors[62:0]};
  assign receive_descriptors = {descriptors[377:315], descriptors[251:189], descriptors[125:63]};

  // PHASE CONTROL
  logic       phase_start;
  logic [1:0] phase_select;
  logic [2:0] phases_sent;
  logic [2:0] walks_done;
  logic       accumulated;
  logic       sums_empty;
  logic       drain_idle;

  hfu_fold_control u_control (
    .clk(fold_clk),
    .reset(reset),
    .start(start),
    .busy(busy),
    .phase(phase),
    .phase_start(phase_start),
    .phase_select(phase_select),
    .phases_sent(phases_sent),
    .walks_done(walks_done),
    .accumulate_request_valid(accumulate_request_valid),
    .accumulate_quiet(accumulate_quiet),
    .accumulated(accumulated),
    .sums_empty(sums_empty),
    .drain_idle(drain_idle)
  );

  // SEND
  hfu_fold_send u_send (
    .clk(fold_clk),
    .reset(reset),
    .fold_start(start),
    .descriptors(send_descriptors),
    .epoch(epoch),
    .phase_start(phase_start),
    .phase_select(phase_select),
    .phases_sent(phases_sent),
    .read_request_valid(read_request_valid),
    .read_request_ready(read_request_ready),
    .read_request_coord(read_request_coord),
    .read_request_count(read_request_count),
    .read_request_tag(read_request_tag),
    .return_valid(returned_valid),
    .return_source(returned_source),
    .return_tag(returned_tag),
    .return_data(returned_data),
    .credit_in(credit_in),
    .flit_out_valid(flit_out_valid),
    .flit_out(flit_out),
    .read_latency(read_latency)
  );

  // RECEIVE
  logic         sum_valid;
  logic         sum_ready;
  logic [127:0] sum_points;
  logic [3:0]   sum_mask;
  logic [16:0]  sum_user;

  hfu_fold_receive u_receive (
    .clk(fold_clk),
    .reset(reset),
    .start(start),
    .descriptors(receive_descriptors),
    .receive_phase(phase),
    .walks_done(walks_done),
    .credit_out_valid(credit_out_valid),
    .credit_out_phase(credit_out_phase),
    .flit_in_valid(flit_in_valid),
    .flit_in(flit_in),
    .parity_error(parity_error),
    .accumulate_request_valid(accumulate_request_valid),
    .accumulate_request_ready(accumulate_request_ready),
    .accumulate_request_coord(accumulate_request_coord),
    .accumulate_request_count(accumulate_request_count),
    .accumulate_request_value(accumulate_request_value),
    .accumulate_request_final(accumulate_request_final),
    .accumulate_request_tag(accumulate_request_tag),
    .return_valid(returned_valid),
    .return_source(returned_source),
    .return_tag(returned_tag),
    .return_data(returned_data),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_points(sum_points),
    .sum_mask(sum_mask),
    .sum_user(sum_user),
    .sums_empty(sums_empty)
  );

  // DRAIN
  hfu_fold_drain u_drain (
    .clk(fold_clk),
    .reset(reset),
    .start(start),
    .flush(accumulated),
    .sum_valid(sum_valid),
    .sum_ready(sum_ready),
    .sum_points(sum_points),
    .sum_mask(sum_mask),
    .sum_user(sum_user),
    .sums_empty(sums_empty),
    .drain_valid(drain_valid),
    .drain_ready(drain_ready),
    .drain_data(drain_data),
    .drain_address(drain_address),
    .idle(drain_idle)
  );

endmodule
