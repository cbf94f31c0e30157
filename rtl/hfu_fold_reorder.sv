// Tag-indexed buffer that puts the word returns of one fold source back in walk order.
module hfu_fold_reorder #(
  parameter int   DEPTH = 16,
  parameter logic SOURCE = 1'b1,
  parameter int   USER_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  reset,
  output logic                  allocate_ready,
  input  logic                  allocate,
  output logic [3:0]            allocate_tag,
  input  logic [2:0]            allocate_count,
  input  logic                  allocate_odd,
  input  logic [3:0]            allocate_mask,
  input  logic [USER_WIDTH-1:0] allocate_user,
  input  logic [3:0]            return_valid,
  input  logic [3:0]            return_source,
  input  logic [19:0]           return_tag,
  input  logic [255:0]          return_data,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [127:0]          out_points,
  output logic [2:0]            out_count,
  output logic [3:0]            out_mask,
  output logic [USER_WIDTH-1:0] out_user,
  output logic                  empty
);

  localparam int         INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST = INDEX_BITS'(DEPTH - 1);
  localparam logic [4:0] FULL = 5'(DEPTH);

  // POINTERS
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] tail;
  logic [4:0] occupancy;
  logic       take;

  assign allocate_ready = occupancy != FULL;
  assign allocate_tag = 4'(tail);
  assign empty = occupancy == 5'd0;
  assign take = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      occupancy <= 5'd0;
    end else begin
      if (allocate) begin
        tail <= tail == LAST ? '0 : tail + 1'b1;
      end
      if (take) begin
        head <= head == LAST ? '0 : head + 1'b1;
      end
      if (allocate && !take) begin
        occupancy <= occupancy + 5'd1;
      end else if (take && !allocate) begin
        occupancy <= occupancy - 5'd1;
      end
    end
  end

  // RETURN MATCH
  logic [3:0] return_hit;
  logic [3:0] return_entry [4];
  logic       return_part [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      return_hit[b] = return_valid[b] && return_source[b] == SOURCE;
      return_entry[b] = return_tag[5 * b + 4 -: 4];
      return_part[b] = return_tag[5 * b];
    end
  end

  // ENTRIES
  // The two words of a request lie in consecutive banks, so one is in an even bank and one in
  // an odd bank. Storing them by bank parity leaves a two-way write mux on every word bit.
  logic [2:0]            entry_count [DEPTH];
  logic                  entry_odd [DEPTH];
  logic [3:0]            entry_mask [DEPTH];
  logic [USER_WIDTH-1:0] entry_user [DEPTH];
  logic [1:0]            entry_pending [DEPTH];   // word parts still to return
  logic                  entry_swap [DEPTH];      // part 0 came from an odd bank
  logic [63:0]           entry_word [DEPTH][2];   // by bank parity

  logic [1:0] allocate_parts;

  assign allocate_parts[0] = allocate_odd ? allocate_mask[0] : allocate_mask[0] || allocate_mask[1];
  assign allocate_parts[1] = allocate_odd ? allocate_mask[1] || allocate_mask[2] : allocate_mask[2] || allocate_mask[3];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic [3:0] hit;
    logic [1:0] part_hit;
    logic [1:0] parity_hit;

    always_comb begin
      for (int b = 0; b < 4; b++) begin
        hit[b] = return_hit[b] && return_entry[b] == 4'(e);
      end
    end

    assign part_hit[0] = (hit[0] && !return_part[0]) || (hit[1] && !return_part[1]) || (hit[2] && !return_part[2]) || (hit[3] && !return_part[3]);
    assign part_hit[1] = (hit[0] && return_part[0]) || (hit[1] && return_part[1]) || (hit[2] && return_part[2]) || (hit[3] && return_part[3]);
    assign parity_hit[0] = hit[0] || hit[2];
    assign parity_hit[1] = hit[1] || hit[3];

    always_ff @(posedge clk) begin
      if (allocate && tail == INDEX_BITS'(e)) begin
        entry_count[e] <= allocate_count;
        entry_odd[e] <= allocate_odd;
        entry_mask[e] <= allocate_mask;
        entry_user[e] <= allocate_user;
      end
    end

    always_ff @(posedge clk) begin
      if (allocate && tail == INDEX_BITS'(e)) begin
        entry_pending[e] <= allocate_parts;
      end else begin
        entry_pending[e] <= entry_pending[e] & ~part_hit;
      end
    end

    always_ff @(posedge clk) begin
      if (parity_hit[0]) begin
        entry_swap[e] <= hit[2] ? return_part[2] : return_part[0];
      end else if (parity_hit[1]) begin
        entry_swap[e] <= hit[3] ? !return_part[3] : !return_part[1];
      end
    end

    always_ff @(posedge clk) begin
      if (parity_hit[0]) begin
        entry_word[e][0] <= hit[2] ? return_data[191:128] : return_data[63:0];
      end
      if (parity_hit[1]) begin
        entry_word[e][1] <= hit[3] ? return_data[255:192] : return_data[127:64];
      end
    end
  end

  // HEAD ENTRY
  logic [63:0] head_word [2];
  logic        head_odd;
  logic [31:0] head_half [4];
  logic [31:0] head_point [4];

  assign out_valid = !empty && entry_pending[head] == 2'd0;
  assign out_count = entry_count[head];
  assign out_mask = entry_mask[head];
  assign out_user = entry_user[head];
  assign head_odd = entry_odd[head];
  assign head_word[0] = entry_swap[head] ? entry_word[head][1] : entry_word[head][0];
  assign head_word[1] = entry_swap[head] ? entry_word[head][0] : entry_word[head][1];

  assign head_half[0] = head_word[0][31:0];
  assign head_half[1] = head_word[0][63:32];
  assign head_half[2] = head_word[1][31:0];
  assign head_half[3] = head_word[1][63:32];

  // An odd request starts in half 1, so every point moves up one half.
  assign head_point[0] = head_odd ? head_half[1] : head_half[0];
  assign head_point[1] = head_odd ? head_half[2] : head_half[1];
  assign head_point[2] = head_odd ? head_half[3] : head_half[2];
  assign head_point[3] = head_half[3];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      out_points[32 * j +: 32] = out_mask[j] ? head_point[j] : 32'd0;
    end
  end

endmodule
