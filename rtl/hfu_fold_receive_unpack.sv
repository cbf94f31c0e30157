// Unpacker that cuts inbound points into the receive walk's accumulate requests.
module hfu_fold_receive_unpack (
  input  logic         clk,
  input  logic         reset,
  input  logic         read_data_valid,
  input  logic [127:0] read_data,
  output logic         read_space,
  input  logic         request_valid,
  output logic         request_ready,
  input  logic [14:0]  request_coord,
  input  logic [2:0]   request_count,
  input  logic         request_void,
  input  logic [3:0]   request_final,
  input  logic         request_last,
  input  logic         allocate_ready,
  output logic         allocate,
  input  logic [3:0]   allocate_tag,
  output logic         walk_end,
  output logic         accumulate_request_valid,
  input  logic         accumulate_request_ready,
  output logic [14:0]  accumulate_request_coord,
  output logic [2:0]   accumulate_request_count,
  output logic [127:0] accumulate_request_value,
  output logic [3:0]   accumulate_request_final,
  output logic [3:0]   accumulate_request_tag
);

  // FLIT WINDOW
  // Four entries let a read issue without looking at this cycle's pop, which keeps
  // the request handshake off the SRAM read enable.
  logic [127:0] entry [4];
  logic [2:0]   occupancy;
  logic [1:0]   head;            // next point in entry 0

  assign read_space = occupancy + {2'd0, read_data_valid} < 3'd4;

  // REQUEST TAKE
  logic [2:0] taken_points;
  logic [2:0] request_end;
  logic       data_ready;
  logic       output_free;
  logic       has_final;
  logic       issue_ready;
  logic       take;
  logic       issue;
  logic       pop;

  assign taken_points = request_void ? 3'd1 : request_count;
  assign request_end = {1'b0, head} + taken_points;
  assign data_ready = request_end > 3'd4 ? occupancy >= 3'd2 : occupancy >= 3'd1;
  assign output_free = !accumulate_request_valid || accumulate_request_ready;
  assign has_final = |request_final;
  assign issue_ready = request_void || (output_free && (!has_final || allocate_ready));
  assign take = request_valid && data_ready && issue_ready;
  assign issue = take && !request_void;
  assign pop = take && (request_end[2] || request_last);

  assign request_ready = take;
  assign allocate = issue && has_final;
  assign walk_end = take && request_last;

  // WINDOW UPDATE
  // The last request of a walk empties the window, which drops the unused points of a partial last flit.
  logic [2:0] kept;

  always_comb begin
    if (walk_end) begin
      kept = 3'd0;
    end else begin
      kept = occupancy - {2'd0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= 3'd0;
      head <= 2'd0;
    end else begin
      occupancy <= kept + {2'd0, read_data_valid};
      if (walk_end) begin
        head <= 2'd0;
      end else if (take) begin
        head <= request_end[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (read_data_valid && kept == 3'(i)) begin
        entry[i] <= read_data;
      end else if (pop && i < 3) begin
        entry[i] <= entry[i + 1];
      end
    end
  end

  // POINT SELECT
  logic [31:0] window [8];
  logic [31:0] point [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      window[k] = entry[0][32 * k +: 32];
      window[k + 4] = entry[1][32 * k +: 32];
    end
    for (int j = 0; j < 4; j++) begin
      point[j] = window[{1'b0, head} + 3'(j)];
      if (3'(j) >= request_count) begin
        point[j] = 32'd0;
      end
    end
  end

  // ACCUMULATE REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      accumulate_request_valid <= 1'b0;
    end else if (issue) begin
      accumulate_request_valid <= 1'b1;
    end else if (accumulate_request_ready) begin
      accumulate_request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      accumulate_request_coord <= request_coord;
      accumulate_request_count <= request_count;
      accumulate_request_final <= request_final;
      accumulate_request_tag <= allocate_tag;
      for (int j = 0; j < 4; j++) begin
        accumulate_request_value[32 * j +: 32] <= point[j];
      end
    end
  end

endmodule
