// Drain packer that gathers final sums into beats of eight points along z.
module hfu_fold_drain (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         flush,               // every accumulate of the fold has been issued
  input  logic         sum_valid,
  output logic         sum_ready,
  input  logic [127:0] sum_points,
  input  logic [3:0]   sum_mask,
  input  logic [16:0]  sum_user,            // {phase, first coordinate}
  input  logic         sums_empty,
  output logic         drain_valid,
  input  logic         drain_ready,
  output logic [255:0] drain_data,
  output logic [11:0]  drain_address,
  output logic         idle
);

  // POINT PLACES
  // The final points of one request always lie in one row, because every shell row ends
  // with z 16 to 18. A request that passes z 18 continues at z 0 of the next row.
  logic [3:0] first_x;
  logic [4:0] first_y;
  logic [4:0] first_z;
  logic [5:0] run_z [4];
  logic [3:0] beyond_row;
  logic       crossed;
  logic [3:0] row_x;
  logic [3:0] row_y;
  logic [5:0] place_z [4];
  logic [3:0] low_set;
  logic [3:0] high_set;

  assign first_x = sum_user[13:10];
  assign first_y = sum_user[9:5];
  assign first_z = sum_user[4:0];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      run_z[j] = {1'b0, first_z} + 6'(j);
      beyond_row[j] = run_z[j] > 6'd18;
    end
  end

  assign crossed = |(beyond_row & sum_mask);

  always_comb begin
    row_x = first_x;
    row_y = first_y[3:0];
    if (crossed) begin
      if (first_y == 5'd18) begin
        row_x = first_x + 4'd1;
        row_y = 4'd0;
      end else begin
        row_y = first_y[3:0] + 4'd1;
      end
    end
    for (int j = 0; j < 4; j++) begin
      place_z[j] = crossed ? run_z[j] - 6'd19 : run_z[j];
      low_set[j] = sum_mask[j] && !place_z[j][3];
      high_set[j] = sum_mask[j] && place_z[j][3];
    end
  end

  // REQUEST REGISTER
  logic         held_valid;
  logic [127:0] held_points;
  logic [3:0]   held_low;
  logic [3:0]   held_high;
  logic [2:0]   held_lane;      // lane of point 0
  logic [9:0]   held_row;       // {phase, x[3:0], y[3:0]}
  logic         low_done;       // low half already placed, second pass for the high half
  logic         consume;
  logic         advance;

  assign sum_ready = !held_valid || (consume && advance);

  always_ff @(posedge clk) begin
    if (reset || start) begin
      held_valid <= 1'b0;
    end else if (sum_ready) begin
      held_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid && sum_ready) begin
      held_points <= sum_points;
      held_low <= low_set;
      held_high <= high_set;
      held_row <= {sum_user[16:15], row_x, row_y};
      held_lane <= place_z[0][2:0];
    end
  end

  // LANE WRITES
  // Final points of a request have consecutive z, so the points only need one rotation onto the lanes.
  logic [255:0] spread_points;
  logic [8:0]   rotate_bits;
  logic [255:0] rotated;
  logic [7:0]   low_write;
  logic [7:0]   high_write;

  assign spread_points = {128'd0, held_points};
  assign rotate_bits = {1'b0, held_lane, 5'd0};
  assign rotated = (spread_points << rotate_bits) | (spread_points >> (9'd256 - rotate_bits));

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      low_write[l] = 1'b0;
      high_write[l] = 1'b0;
      for (int j = 0; j < 4; j++) begin
        if (held_low[j] && held_lane + 3'(j) == 3'(l)) begin
          low_write[l] = 1'b1;
        end
        if (held_high[j] && held_lane + 3'(j) == 3'(l)) begin
          high_write[l] = 1'b1;
        end
      end
    end
  end

  // OPEN BEAT
  logic         open_valid;
  logic [10:0]  open_key;        // {phase, x, y, z half}
  logic [255:0] open_data;

  // BEAT DECISION
  logic         has_low;
  logic         has_high;
  logic         same_low;
  logic         same_high;
  logic         emit;
  logic         emit_with_low;   // the open beat leaves with the low points added
  logic [255:0] emit_data;
  logic [10:0]  emit_key;
  logic         beat_space;
  logic         flush_now;
  logic         next_open_valid;
  logic [10:0]  next_open_key;
  logic [7:0]   lane_write;
  logic         keep_open;
  logic         next_low_done;

  assign has_low = |held_low && !low_done;
  assign has_high = |held_high;
  assign same_low = open_valid && open_key == {held_row, 1'b0};
  assign same_high = open_valid && open_key == {held_row, 1'b1};
  assign flush_now = flush && sums_empty && !held_valid && open_valid;

  always_comb begin
    emit = 1'b0;
    emit_with_low = 1'b0;
    next_open_valid = open_valid;
    next_open_key = open_key;
    lane_write = 8'd0;
    keep_open = 1'b1;
    next_low_done = 1'b0;
    consume = 1'b0;
    if (held_valid) begin
      consume = 1'b1;
      if (has_low && same_low) begin
        if (has_high) begin
          emit = 1'b1;
          emit_with_low = 1'b1;
          next_open_key = {held_row, 1'b1};
          lane_write = high_write;
          keep_open = 1'b0;
        end else begin
          lane_write = low_write;
        end
      end else if (has_low) begin
        emit = open_valid;
        next_open_valid = 1'b1;
        next_open_key = {held_row, 1'b0};
        lane_write = low_write;
        keep_open = 1'b0;
        next_low_done = has_high;
        consume = !has_high;
      end else if (has_high && same_high) begin
        lane_write = high_write;
      end else if (has_high) begin
        emit = open_valid;
        next_open_valid = 1'b1;
        next_open_key = {held_row, 1'b1};
        lane_write = high_write;
        keep_open = 1'b0;
      end
    end else if (flush_now) begin
      emit = 1'b1;
      next_open_valid = 1'b0;
    end
  end

  always_comb begin
    emit_key = open_key;
    for (int l = 0; l < 8; l++) begin
      emit_data[32 * l +: 32] = emit_with_low && low_write[l] ? rotated[32 * l +: 32] : open_data[32 * l +: 32];
    end
  end

  assign advance = !emit || beat_space;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      open_valid <= 1'b0;
      low_done <= 1'b0;
    end else if (advance) begin
      open_valid <= next_open_valid;
      if (held_valid) begin
        low_done <= next_low_done;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      open_key <= next_open_key;
      for (int l = 0; l < 8; l++) begin
        if (lane_write[l]) begin
          open_data[32 * l +: 32] <= rotated[32 * l +: 32];
        end else if (!keep_open) begin
          open_data[32 * l +: 32] <= 32'd0;
        end
      end
    end
  end

  // BEAT BUFFER
  // Two beats: the output register and one behind it. A beat is accepted while one place is free,
  // so the decision never waits on drain_ready.
  logic [1:0]   beats;
  logic         push;
  logic         pop;
  logic [255:0] spare_data;
  logic [11:0]  spare_address;
  logic [11:0]  emit_address;

  assign beat_space = beats != 2'd2;
  assign push = emit && beat_space;
  assign pop = drain_valid && drain_ready;
  assign emit_address = {emit_key[8:1], emit_key[0], 3'd0};

  always_ff @(posedge clk) begin
    if (reset || start) begin
      beats <= 2'd0;
    end else begin
      beats <= beats + {1'b0, push} - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      drain_valid <= 1'b0;
    end else begin
      drain_valid <= beats + {1'b0, push} - {1'b0, pop} != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (push && (beats == 2'd0 || (beats == 2'd1 && pop))) begin
      drain_data <= emit_data;
      drain_address <= emit_address;
    end else if (pop) begin
      drain_data <= spare_data;
      drain_address <= spare_address;
    end
  end

  always_ff @(posedge clk) begin
    if (push && !(beats == 2'd0 || (beats == 2'd1 && pop))) begin
      spare_data <= emit_data;
      spare_address <= emit_address;
    end
  end

  assign idle = !held_valid && !open_valid && beats == 2'd0;

endmodule
