// Inbound slot store: flits are written to the slot of their credit and read in credit order.
module hfu_fold_receive_slots (
  input  logic         clk,
  input  logic         reset,
  input  logic         start,
  input  logic         flit_in_valid,
  input  logic [135:0] flit_in,
  output logic         parity_error,
  input  logic [47:0]  phase_points,
  input  logic [17:0]  base_slots,
  input  logic [1:0]   receive_phase,       // every phase below it has passed its barrier
  input  logic         read_space,
  output logic         read_data_valid,
  output logic [127:0] read_data,
  output logic         release_valid,
  output logic [5:0]   release_slot
);

  // FLIT REGISTER
  logic         flit_valid;
  logic [127:0] flit_points;
  logic [1:0]   flit_phase;
  logic         flit_parity;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= flit_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (flit_in_valid) begin
      flit_points <= flit_in[127:0];
      flit_phase <= flit_in[129:128];
      flit_parity <= flit_in[134];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= flit_valid && ((^flit_points) != flit_parity);
    end
  end

  // WRITE SLOT
  // Flits of each phase so far, modulo 64. Three named rows, not an array:
  // synthesis writes an unpacked array of registers as one wide register
  // under the first element's name, which leaves the rows without partners
  // in a register-by-register comparison with the RTL.
  logic [5:0] received_0;
  logic [5:0] received_1;
  logic [5:0] received_2;
  logic [5:0] write_base;
  logic [5:0] write_offset;
  logic [5:0] write_slot;
  logic       write_enable;

  always_comb begin
    case (flit_phase)
      2'd0: begin
        write_base = base_slots[5:0];
        write_offset = received_0;
      end
      2'd1: begin
        write_base = base_slots[11:6];
        write_offset = received_1;
      end
      default: begin
        write_base = base_slots[17:12];
        write_offset = received_2;
      end
    endcase
  end

  // A flit with phase field 3 has no credit sequence and is not stored.
  assign write_enable = flit_valid && flit_phase != 2'd3;
  assign write_slot = write_base + write_offset;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      received_0 <= 6'd0;
      received_1 <= 6'd0;
      received_2 <= 6'd0;
    end else if (write_enable) begin
      // Each row under its own phase compare: an index by flit_phase would
      // give synthesis a fourth row for phase 3 that nothing writes.
      if (flit_phase == 2'd0) received_0 <= received_0 + 6'd1;
      if (flit_phase == 2'd1) received_1 <= received_1 + 6'd1;
      if (flit_phase == 2'd2) received_2 <= received_2 + 6'd1;
    end
  end

  // READ ORDER
  logic [5:0]  read_slot;
  logic [1:0]  read_phase;
  logic [13:0] read_count;     // flits of the read phase taken so far
  logic [15:0] read_points;
  logic [63:0] slot_full;
  logic        phase_left;
  logic        read_enable;

  always_comb begin
    case (read_phase)
      2'd0: read_points = phase_points[15:0];
      2'd1: read_points = phase_points[31:16];
      default: read_points = phase_points[47:32];
    endcase
  end

  assign phase_left = {read_count, 2'b00} < read_points;
  assign read_enable = read_space && phase_left && slot_full[read_slot];

  always_ff @(posedge clk) begin
    if (reset || start) begin
      read_slot <= 6'd0;
      read_phase <= 2'd0;
      read_count <= 14'd0;
    end else if (read_enable) begin
      read_slot <= read_slot + 6'd1;
      read_count <= read_count + 14'd1;
    end else if (!phase_left && read_phase != receive_phase) begin
      read_phase <= read_phase + 2'd1;
      read_count <= 14'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || start) begin
      slot_full <= 64'd0;
    end else begin
      for (int s = 0; s < 64; s++) begin
        if (write_enable && write_slot == 6'(s)) begin
          slot_full[s] <= 1'b1;
        end else if (read_enable && read_slot == 6'(s)) begin
          slot_full[s] <= 1'b0;
        end
      end
    end
  end

  assign release_valid = read_enable;
  assign release_slot = read_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data_valid <= 1'b0;
    end else begin
      read_data_valid <= read_enable;
    end
  end

  // SLOT SRAMS
  hfu_stage_sram u_points_low (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_slot),
    .read_data(read_data[63:0]),
    .write_enable(write_enable),
    .write_address(write_slot),
    .write_data(flit_points[63:0])
  );

  hfu_stage_sram u_points_high (
    .clk(clk),
    .read_enable(read_enable),
    .read_address(read_slot),
    .read_data(read_data[127:64]),
    .write_enable(write_enable),
    .write_address(write_slot),
    .write_data(flit_points[127:64])
  );

endmodule
