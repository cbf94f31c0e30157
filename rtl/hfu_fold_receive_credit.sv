// Inbound credit grant, numbered in one sequence over the three receive phases.
module hfu_fold_receive_credit (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic [188:0] descriptors,        // receive x, y, z
  output logic         credit_out_valid,
  output logic [1:0]   credit_out_phase,
  output logic [47:0]  phase_points,       // points of phase p in 16p+15:16p
  output logic [17:0]  base_slots,         // slot of the first credit of phase p in 6p+5:6p
  input  logic         release_valid,
  input  logic [5:0]   release_slot
);

  // WALK SIZES
  // The row products of all three phases are registered every cycle, because
  // the descriptors are stable from the cycle before the start. One multiplier
  // for the point counts then works through the phases in turn, so phase p is
  // known from the cycle p + 2 after the start.
  logic [4:0]  count_z [3];
  logic [4:0]  count_y [3];
  logic [4:0]  count_x [3];
  logic [32:0] row_products;     // phase p in 11p+10:11p
  logic [17:0] phase_planes;     // phase p in 6p+5:6p
  logic [2:0]  row_turn;         // phase whose point count is formed, one-hot
  logic [10:0] turn_points;
  logic [5:0]  turn_planes;
  logic [10:0] row_points;
  logic [5:0]  plane_count;
  logic [15:0] points [3];
  logic [2:0]  known;

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      count_z[p] = descriptors[63 * p + 19 -: 5];
      count_y[p] = descriptors[63 * p + 35 -: 5];
      count_x[p] = descriptors[63 * p + 51 -: 5];
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      row_products[11 * p +: 11] <= ({6'd0, count_z[p]} + 11'd1) * ({6'd0, count_y[p]} + 11'd1);
      phase_planes[6 * p +: 6] <= {1'b0, count_x[p]} + 6'd1;
    end
  end

  always_comb begin
    if (start) begin
      turn_points = row_products[10:0];
      turn_planes = phase_planes[5:0];
    end else if (row_turn[0]) begin
      turn_points = row_products[21:11];
      turn_planes = phase_planes[11:6];
    end else begin
      turn_points = row_products[32:22];
      turn_planes = phase_planes[17:12];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_turn <= 3'd0;
    end else begin
      row_turn <= {row_turn[1:0], start};
    end
  end

  always_ff @(posedge clk) begin
    if (start || row_turn[1:0] != 2'd0) begin
      row_points <= turn_points;
      plane_count <= turn_planes;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 3; p++) begin
      if (row_turn[p]) begin
        points[p] <= {5'd0, row_points} * {10'd0, plane_count};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      known <= 3'd0;
    end else begin
      known <= known | row_turn;
    end
  end

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      phase_points[16 * p +: 16] = points[p];
    end
  end

  // Phase x is not known until the second cycle after the start, so the second
  // phase x credit is decided by a short test of whether the walk has more than four points.
  logic [2:0] small_z;
  logic [2:0] small_y;
  logic [2:0] small_x;
  logic [6:0] small_points;
  logic       x_beyond_one_flit;

  assign small_z = {1'b0, count_z[0][1:0]} + 3'd1;
  assign small_y = {1'b0, count_y[0][1:0]} + 3'd1;
  assign small_x = {1'b0, count_x[0][1:0]} + 3'd1;
  assign small_points = {4'd0, small_z} * {4'd0, small_y} * {4'd0, small_x};

  always_ff @(posedge clk) begin
    if (start) begin
      x_beyond_one_flit <= count_z[0] > 5'd3 || count_y[0] > 5'd3 || count_x[0] > 5'd3 || small_points > 7'd4;
    end
  end

  // GRANT
  logic [1:0]  grant_phase;
  logic        granting;
  logic [13:0] granted;          // credits of the current phase
  logic [5:0]  next_slot;
  logic [63:0] slot_reserved;
  logic [15:0] grant_points;
  logic        grant_known;
  logic        size_usable;
  logic        phase_open;
  logic        grant;
  logic        advance;

  always_comb begin
    case (grant_phase)
      2'd0: begin
        grant_points = points[0];
        grant_known = known[0];
      end
      2'd1: begin
        grant_points = points[1];
        grant_known = known[1];
      end
      default: begin
        grant_points = points[2];
        grant_known = known[2];
      end
    endcase
  end

  always_comb begin
    if (grant_known) begin
      phase_open = {granted, 2'b00} < grant_points;
    end else begin
      phase_open = x_beyond_one_flit;
    end
  end

  // A later phase whose size is not yet known waits.
  assign size_usable = grant_known || grant_phase == 2'd0;
  assign grant = granting && size_usable && phase_open && !slot_reserved[next_slot];
  assign advance = granting && size_usable && !phase_open;

  // Credit 0 goes out in the cycle after the start, before any size is known, because every walk has a point.
  always_ff @(posedge clk) begin
    if (reset) begin
      granting <= 1'b0;
      grant_phase <= 2'd0;
      granted <= 14'd0;
      next_slot <= 6'd0;
    end else if (start) begin
      granting <= 1'b1;
      grant_phase <= 2'd0;
      granted <= 14'd1;
      next_slot <= 6'd1;
    end else if (grant) begin
      granted <= granted + 14'd1;
      next_slot <= next_slot + 6'd1;
    end else if (advance) begin
      if (grant_phase == 2'd2) begin
        granting <= 1'b0;
      end else begin
        grant_phase <= grant_phase + 2'd1;
        granted <= 14'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      base_slots[5:0] <= 6'd0;
    end else if (advance && grant_phase == 2'd0) begin
      base_slots[11:6] <= next_slot;
    end else if (advance && grant_phase == 2'd1) begin
      base_slots[17:12] <= next_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_reserved <= 64'd0;
    end else if (start) begin
      slot_reserved <= 64'd1;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (grant && next_slot == 6'(s)) begin
          slot_reserved[s] <= 1'b1;
        end else if (release_valid && release_slot == 6'(s)) begin
          slot_reserved[s] <= 1'b0;
        end
      end
    end
  end

  // CREDIT OUTPUT
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_out_valid <= 1'b0;
    end else begin
      credit_out_valid <= start || grant;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      credit_out_phase <= 2'd0;
    end else if (grant) begin
      credit_out_phase <= grant_phase;
    end
  end

endmodule
