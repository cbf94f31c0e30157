// Send side of the fold: slab read-clears, flit packing, outbound FIFO and credits.
module hfu_fold_send (
  input  logic         clk,
  input  logic         reset,
  input  logic         fold_start,
  input  logic [188:0] descriptors,
  input  logic         epoch,
  input  logic         phase_start,
  input  logic [1:0]   phase_select,
  output logic [2:0]   phases_sent,
  output logic         read_request_valid,
  input  logic         read_request_ready,
  output logic [14:0]  read_request_coord,
  output logic [2:0]   read_request_count,
  output logic [3:0]   read_request_tag,
  input  logic [3:0]   return_valid,
  input  logic [3:0]   return_source,
  input  logic [19:0]  return_tag,
  input  logic [255:0] return_data,
  input  logic [2:0]   credit_in,
  output logic         flit_out_valid,
  output logic [135:0] flit_out,
  output logic [15:0]  read_latency
);

  // Ten tags cover the ten cycles from issue to the freed entry, so reads run at one a cycle.
  localparam int READ_DEPTH = 10;

  logic clear;

  assign clear = reset || fold_start;

  // WALK START
  // The starts of y and z can both arrive while the x walk still waits for outbound space, so
  // each phase keeps its own pending flag and the lowest one is loaded first.
  logic [2:0]  walk_pending;
  logic [1:0]  pending_phase;
  logic        walk_load;
  logic        walker_idle;
  logic [62:0] walk_descriptor;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_pending <= 3'd0;
    end else begin
      for (int p = 0; p < 3; p++) begin
        if (phase_start && phase_select == 2'(p)) begin
          walk_pending[p] <= 1'b1;
        end else if (fold_start || (walk_load && pending_phase == 2'(p))) begin
          walk_pending[p] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    if (walk_pending[0]) begin
      pending_phase = 2'd0;
    end else if (walk_pending[1]) begin
      pending_phase = 2'd1;
    end else begin
      pending_phase = 2'd2;
    end
  end

  // A start is held one cycle before the load, so a start in the fold_start cycle survives the
  // clear of the walker.
  assign walk_load = walk_pending != 3'd0 && walker_idle && !fold_start;

  always_comb begin
    case (pending_phase)
      2'd1:    walk_descriptor = descriptors[125:63];
      2'd2:    walk_descriptor = descriptors[188:126];
      default: walk_descriptor = descriptors[62:0];
    endcase
  end

  // WALKER
  logic        request_valid;
  logic        request_ready;
  logic [14:0] request_coord;
  logic [2:0]  request_count;
  logic        request_odd;
  logic        request_void;
  logic        request_last;

  hfu_fold_walker u_walker (
    .clk(clk),
    .reset(clear),
    .load(walk_load),
    .descriptor(walk_descriptor),
    .phase(pending_phase),
    .receive(1'b0),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request_coord(request_coord),
    .request_count(request_count),
    .request_odd(request_odd),
    .request_void(request_void),
    .request_final(),
    .request_last(request_last),
    .idle(walker_idle)
  );

  // OUTBOUND SPACE
  // Space is counted in points. The last request of a walk also takes the places that pad its
  // partial flit, so every flit in the FIFO has taken exactly four.
  logic [8:0] free_points;
  logic [1:0] walk_points;    // points of the current walk, modulo 4
  logic [1:0] request_end;
  logic [2:0] request_pad;
  logic [3:0] request_places;
  logic       space_ready;
  logic       flit_read;

  assign request_end = walk_points + request_count[1:0];
  assign request_pad = request_last ? {1'b0, 2'd0 - request_end} : 3'd0;
  assign request_places = {1'b0, request_count} + {1'b0, request_pad};
  assign space_ready = free_points[8:3] != 6'd0;

  // ISSUE
  logic       read_allocate_ready;
  logic [3:0] read_tag;
  logic       register_free;
  logic [3:0] request_mask;

  assign register_free = !read_request_valid || read_request_ready;
  assign request_ready = read_allocate_ready && space_ready && (request_void || register_free);
  assign request_mask = request_void ? 4'd0 : 4'((5'd1 << request_count) - 5'd1);

  always_ff @(posedge clk) begin
    if (clear) begin
      walk_points <= 2'd0;
    end else if (request_valid && request_ready) begin
      walk_points <= request_last ? 2'd0 : request_end;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      free_points <= 9'd256;
    end else begin
      free_points <= free_points - (request_valid && request_ready ? {5'd0, request_places} : 9'd0) + (flit_read ? 9'd4 : 9'd0);
    end
  end

  // READ REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (clear) begin
      read_request_valid <= 1'b0;
    end else if (request_valid && request_ready && !request_void) begin
      read_request_valid <= 1'b1;
    end else if (read_request_ready) begin
      read_request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid && request_ready && !request_void) begin
      read_request_coord <= request_coord;
      read_request_count <= request_count;
      read_request_tag <= read_tag;
    end
  end

  // REORDER
  logic         ordered_valid;
  logic         ordered_ready;
  logic [127:0] ordered_points;
  logic [2:0]   ordered_count;
  logic         ordered_last;

  hfu_fold_reorder #(
    .DEPTH(READ_DEPTH),
    .SOURCE(1'b1),
    .USER_WIDTH(1)
  ) u_reorder (
    .clk(clk),
    .reset(clear),
    .allocate_ready(read_allocate_ready),
    .allocate(request_valid && request_ready),
    .allocate_tag(read_tag),
    .allocate_count(request_count),
    .allocate_odd(request_odd),
    .allocate_mask(request_mask),
    .allocate_user(request_last),
    .return_valid(return_valid),
    .return_source(return_source),
    .return_tag(return_tag),
    .return_data(return_data),
    .out_valid(ordered_valid),
    .out_ready(ordered_ready),
    .out_points(ordered_points),
    .out_count(ordered_count),
    .out_mask(),
    .out_user(ordered_last),
    .empty()
  );

  // FLIT PACKING
  logic [31:0]  pack_point [4];
  logic [1:0]   pack_fill;
  logic         pack_flush;     // the carry of a phase end still has to be written
  logic [1:0]   pack_phase;
  logic [31:0]  incoming [4];
  logic [31:0]  rotated [4];
  logic [31:0]  packed_point [4];
  logic [2:0]   pack_end;
  logic         ordered_take;
  logic         flit_write;
  logic         flit_write_last;
  logic [1:0]   flit_write_count;   // valid points minus one

  assign ordered_ready = !pack_flush;
  assign ordered_take = ordered_valid && ordered_ready;
  assign pack_end = {1'b0, pack_fill} + ordered_count;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      incoming[j] = ordered_points[32 * j +: 32];
    end
    for (int s = 0; s < 4; s++) begin
      rotated[s] = incoming[2'(s - int'(pack_fill))];
    end
    for (int s = 0; s < 4; s++) begin
      if (3'(s) < {1'b0, pack_fill}) begin
        packed_point[s] = pack_point[s];
      end else if (!pack_flush && 3'(s) < pack_end) begin
        packed_point[s] = rotated[s];
      end else begin
        packed_point[s] = 32'd0;
      end
    end
  end

  always_comb begin
    flit_write = 1'b0;
    flit_write_last = 1'b0;
    flit_write_count = 2'd3;
    if (pack_flush) begin
      flit_write = 1'b1;
      flit_write_last = 1'b1;
      flit_write_count = pack_fill - 2'd1;
    end else if (ordered_take) begin
      flit_write = pack_end[2] || ordered_last;
      flit_write_last = ordered_last && pack_end <= 3'd4;
      flit_write_count = pack_end[2] ? 2'd3 : pack_end[1:0] - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      pack_fill <= 2'd0;
      pack_flush <= 1'b0;
      pack_phase <= 2'd0;
    end else if (pack_flush) begin
      pack_fill <= 2'd0;
      pack_flush <= 1'b0;
      pack_phase <= pack_phase + 2'd1;
    end else if (ordered_take) begin
      pack_fill <= ordered_last && pack_end <= 3'd4 ? 2'd0 : pack_end[1:0];
      pack_flush <= ordered_last && pack_end > 3'd4;
      if (ordered_last && pack_end <= 3'd4) begin
        pack_phase <= pack_phase + 2'd1;
      end
    end
  end

  // Slots below the fill hold their points, so only the carry is loaded.
  always_ff @(posedge clk) begin
    if (ordered_take) begin
      for (int s = 0; s < 4; s++) begin
        if (3'(s) >= {1'b0, pack_fill} || pack_end[2]) begin
          pack_point[s] <= rotated[s];
        end
      end
    end
  end

  // OUTBOUND FIFO
  logic [6:0]  write_pointer;
  logic [6:0]  read_pointer;
  logic [5:0]  last_position [3];
  logic [2:0]  last_known;
  logic [1:0]  last_count [3];
  logic [63:0] low_data;
  logic [63:0] high_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= 7'd0;
      last_known <= 3'd0;
    end else if (flit_write) begin
      write_pointer <= write_pointer + 7'd1;
      if (flit_write_last) begin
        last_known[pack_phase] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flit_write && flit_write_last) begin
      last_position[pack_phase] <= write_pointer[5:0];
      last_count[pack_phase] <= flit_write_count;
    end
  end

  hfu_stage_sram u_low (
    .clk(clk),
    .read_enable(flit_read),
    .read_address(read_pointer[5:0]),
    .read_data(low_data),
    .write_enable(flit_write),
    .write_address(write_pointer[5:0]),
    .write_data({packed_point[1], packed_point[0]})
  );

  hfu_stage_sram u_high (
    .clk(clk),
    .read_enable(flit_read),
    .read_address(read_pointer[5:0]),
    .read_data(high_data),
    .write_enable(flit_write),
    .write_address(write_pointer[5:0]),
    .write_data({packed_point[3], packed_point[2]})
  );

  // CREDITS
  logic [6:0] credits [3];
  logic [1:0] read_phase;
  logic       credit_ready;
  logic       flit_waiting;
  logic       read_last;

  assign flit_waiting = write_pointer != read_pointer;
  assign credit_ready = credits[read_phase] != 7'd0;
  assign flit_read = flit_waiting && credit_ready;
  assign read_last = last_known[read_phase] && last_position[read_phase] == read_pointer[5:0];

  for (genvar p = 0; p < 3; p++) begin : g_credit
    logic taken;

    assign taken = flit_read && read_phase == 2'(p);

    always_ff @(posedge clk) begin
      if (reset) begin
        credits[p] <= 7'd0;
      end else if (fold_start) begin
        credits[p] <= {6'd0, credit_in[p]};
      end else if (credit_in[p] && !taken) begin
        credits[p] <= credits[p] + 7'd1;
      end else if (taken && !credit_in[p]) begin
        credits[p] <= credits[p] - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_pointer <= 7'd0;
      read_phase <= 2'd0;
    end else if (flit_read) begin
      read_pointer <= read_pointer + 7'd1;
      if (read_last) begin
        read_phase <= read_phase + 2'd1;
      end
    end
  end

  // FLIT OUTPUT
  logic       staged_valid;
  logic [1:0] staged_phase;
  logic       staged_last;
  logic [1:0] staged_count;
  logic       parity;

  always_ff @(posedge clk) begin
    if (clear) begin
      staged_valid <= 1'b0;
    end else begin
      staged_valid <= flit_read;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_read) begin
      staged_phase <= read_phase;
      staged_last <= read_last;
      staged_count <= read_last ? last_count[read_phase] : 2'd3;
    end
  end

  assign parity = ^{high_data, low_data};

  always_ff @(posedge clk) begin
    if (clear) begin
      flit_out_valid <= 1'b0;
      phases_sent <= 3'd0;
    end else begin
      flit_out_valid <= staged_valid;
      if (staged_valid && staged_last) begin
        phases_sent[staged_phase] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staged_valid) begin
      flit_out <= {1'b0, parity, staged_last, staged_count, epoch, staged_phase, high_data, low_data};
    end
  end

  // FIRST READ LATENCY
  // Each tag ages from its handshake, so the first return of a bank can be timed whatever its order.
  logic [3:0] tag_age [READ_DEPTH];
  logic [3:0] latency_seen;

  for (genvar t = 0; t < READ_DEPTH; t++) begin : g_age
    always_ff @(posedge clk) begin
      if (read_request_valid && read_request_ready && read_request_tag == 4'(t)) begin
        tag_age[t] <= 4'd1;
      end else if (latency_seen != 4'hf && tag_age[t] != 4'd15) begin
        tag_age[t] <= tag_age[t] + 4'd1;
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_latency
    logic [3:0] return_read_tag;

    assign return_read_tag = return_tag[5 * b + 4 -: 4];

    always_ff @(posedge clk) begin
      if (reset || fold_start) begin
        latency_seen[b] <= 1'b0;
        read_latency[4 * b +: 4] <= 4'd0;
      end else if (return_valid[b] && return_source[b] && !latency_seen[b]) begin
        latency_seen[b] <= 1'b1;
        read_latency[4 * b +: 4] <= tag_age[return_read_tag];
      end
    end
  end

endmodule
