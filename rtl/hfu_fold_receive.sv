// Receive side of the fold: credits, inbound slots and accumulate requests.
module hfu_fold_receive (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [188:0] descriptors,                 // receive x, y, z
  input  logic [1:0]   receive_phase,
  output logic [2:0]   walks_done,                  // bit p: last request of phase p issued
  output logic         credit_out_valid,
  output logic [1:0]   credit_out_phase,
  input  logic         flit_in_valid,
  input  logic [135:0] flit_in,
  output logic         parity_error,
  output logic         accumulate_request_valid,
  input  logic         accumulate_request_ready,
  output logic [14:0]  accumulate_request_coord,
  output logic [2:0]   accumulate_request_count,
  output logic [127:0] accumulate_request_value,
  output logic [3:0]   accumulate_request_final,
  output logic [3:0]   accumulate_request_tag,
  input  logic [3:0]   return_valid,
  input  logic [3:0]   return_source,
  input  logic [19:0]  return_tag,
  input  logic [255:0] return_data,
  output logic         sum_valid,
  input  logic         sum_ready,
  output logic [127:0] sum_points,
  output logic [3:0]   sum_mask,
  output logic [16:0]  sum_user,                    // {phase, first coordinate}
  output logic         sums_empty
);

  // CREDITS
  logic [47:0] phase_points;
  logic [17:0] base_slots;
  logic        release_valid;
  logic [5:0]  release_slot;

  hfu_fold_receive_credit u_credit (
    .clk(clk),
    .reset(reset),
    .start(start),
    .descriptors(descriptors),
    .credit_out_valid(credit_out_valid),
    .credit_out_phase(credit_out_phase),
    .phase_points(phase_points),
    .base_slots(base_slots),
    .release_valid(release_valid),
    .release_slot(release_slot)
  );

  // INBOUND SLOTS
  logic         read_space;
  logic         read_data_valid;
  logic [127:0] read_data;

  hfu_fold_receive_slots u_slots (
    .clk(clk),
    .reset(reset),
    .start(start),
    .flit_in_valid(flit_in_valid),
    .flit_in(flit_in),
    .parity_error(parity_error),
    .phase_points(phase_points),
    .base_slots(base_slots),
    .receive_phase(receive_phase),
    .read_space(read_space),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .release_valid(release_valid),
    .release_slot(release_slot)
  );

  // RECEIVE WALK
  logic        walk_load;
  logic [1:0]  walk_phase;
  logic [62:0] walk_descriptor;
  logic        walk_end;
  logic        request_valid;
  logic        request_ready;
  logic [14:0] request_coord;
  logic [2:0]  request_count;
  logic        request_odd;
  logic        request_void;
  logic [3:0]  request_final;
  logic        request_last;
  logic        walker_idle;

  // The next walk is loaded as soon as the previous one has ended. Its requests still
  // wait for data, which stays in the slots until the barrier.
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_load <= 1'b0;
      walk_phase <= 2'd0;
    end else if (start) begin
      walk_load <= 1'b1;
      walk_phase <= 2'd0;
    end else if (walk_end && walk_phase != 2'd2) begin
      walk_load <= 1'b1;
      walk_phase <= walk_phase + 2'd1;
    end else begin
      walk_load <= 1'b0;
    end
  end

  always_comb begin
    case (walk_phase)
      2'd0: walk_descriptor = descriptors[62:0];
      2'd1: walk_descriptor = descriptors[125:63];
      default: walk_descriptor = descriptors[188:126];
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      walks_done <= 3'd0;
    end else if (walk_end) begin
      walks_done[walk_phase] <= 1'b1;
    end
  end

  hfu_fold_walker u_walker (
    .clk(clk),
    .reset(reset),
    .load(walk_load),
    .descriptor(walk_descriptor),
    .phase(walk_phase),
    .receive(1'b1),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_coord(request_coord),
    .request_count(request_count),
    .request_odd(request_odd),
    .request_void(request_void),
    .request_final(request_final),
    .request_last(request_last),
    .idle(walker_idle)
  );

  // UNPACK
  logic       allocate_ready;
  logic       allocate;
  logic [3:0] allocate_tag;

  hfu_fold_receive_unpack u_unpack (
    .clk(clk),
    .reset(reset),
    .read_data_valid(read_data_valid),
    .read_data(read_data),
    .read_space(read_space),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_coord(request_coord),
    .request_count(request_count),
    .request_void(request_void),
    .request_final(request_final),
    .request_last(request_last),
    .allocate_ready(allocate_ready),
    .allocate(allocate),
    .allocate_tag(allocate_tag),
    .walk_end(walk_end),
    .accumulate_request_valid(accumulate_request_valid),
    .accumulate_request_ready(accumulate_request_ready),
    .accumulate_request_coord(accumulate_request_coord),
    .accumulate_request_count(accumulate_request_count),
    .accumulate_request_value(accumulate_request_value),
    .accumulate_request_final(accumulate_request_final),
    .accumulate_request_tag(accumulate_request_tag)
  );

  // FINAL SUMS
  // Only requests with final points take an entry, so plain accumulates never wait for the drain.
  // The entry taken at issue is the reserved place for the returned sums.
  logic [2:0] sum_count;

  hfu_fold_reorder #(
    .DEPTH(10),
    .SOURCE(1'b0),
    .USER_WIDTH(17)
  ) u_sums (
    .clk(clk),
    .reset(reset),
    .allocate_ready(allocate_ready),
    .allocate(allocate),
    .allocate_tag(allocate_tag),
    .allocate_count(request_count),
    .allocate_odd(request_odd),
    .allocate_mask(request_final),
    .allocate_user({walk_phase, request_coord}),
    .return_valid(return_valid),
    .return_source(return_source),
    .return_tag(return_tag),
    .return_data(return_data),
    .out_valid(sum_valid),
    .out_ready(sum_ready),
    .out_points(sum_points),
    .out_count(sum_count),
    .out_mask(sum_mask),
    .out_user(sum_user),
    .empty(sums_empty)
  );

endmodule
