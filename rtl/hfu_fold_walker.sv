// Strided slab walker that cuts its points into word-aligned fold requests.
module hfu_fold_walker (
  input  logic        clk,
  input  logic        reset,
  input  logic        load,
  input  logic [62:0] descriptor,
  input  logic [1:0]  phase,
  input  logic        receive,
  output logic        request_valid,
  input  logic        request_ready,
  output logic [14:0] request_coord,
  output logic [2:0]  request_count,
  output logic        request_odd,
  output logic        request_void,
  output logic [3:0]  request_final,
  output logic        request_last,
  output logic        idle
);

  // WALK SHAPE
  logic [4:0] count_z;
  logic [4:0] count_y;
  logic [4:0] count_x;
  logic [4:0] step_z;
  logic [4:0] step_y;
  logic [4:0] step_x;
  logic [4:0] jump_z;   // step plus skip, taken at the end of a loop
  logic [4:0] jump_y;
  logic [4:0] jump_x;
  logic [1:0] walk_phase;
  logic       walk_receive;

  // Coordinates wrap at 32, so the sign bit of each skip is not used.
  always_ff @(posedge clk) begin
    if (load) begin
      count_z <= descriptor[19:15];
      step_z <= descriptor[24:20];
      jump_z <= descriptor[24:20] + descriptor[29:25];
      count_y <= descriptor[35:31];
      step_y <= descriptor[40:36];
      jump_y <= descriptor[40:36] + descriptor[45:41];
      count_x <= descriptor[51:47];
      step_x <= descriptor[56:52];
      jump_x <= descriptor[56:52] + descriptor[61:57];
      walk_phase <= phase;
      walk_receive <= receive;
    end
  end

  // HANDSHAKE AND PIPELINE MOVES
  logic       request_taken;
  logic [2:0] request_end;
  logic       group_shift;
  logic       head_free;
  logic       window_free;
  logic       generated_free;
  logic       head_valid;
  logic       window_valid;
  logic       generated_valid;
  logic       walk_valid;

  assign request_taken = request_valid && request_ready;
  assign group_shift = request_taken && request_end[2];
  assign head_free = !head_valid || group_shift;
  assign window_free = !window_valid || head_free;
  assign generated_free = !generated_valid || window_free;

  // LOOP STATE
  logic [4:0] walk_x;
  logic [4:0] walk_y;
  logic [4:0] walk_z;
  logic [4:0] loop_z;
  logic [4:0] loop_y;
  logic [4:0] loop_x;

  // NEXT FOUR POINTS
  logic [4:0] point_x [5];
  logic [4:0] point_y [5];
  logic [4:0] point_z [5];
  logic [4:0] point_loop_z [5];
  logic [4:0] point_loop_y [5];
  logic [4:0] point_loop_x [5];
  logic       point_alive [5];
  logic       end_z [4];
  logic       end_y [4];
  logic       end_x [4];

  always_comb begin
    point_x[0] = walk_x;
    point_y[0] = walk_y;
    point_z[0] = walk_z;
    point_loop_z[0] = loop_z;
    point_loop_y[0] = loop_y;
    point_loop_x[0] = loop_x;
    point_alive[0] = walk_valid;
    for (int j = 0; j < 4; j++) begin
      end_z[j] = point_loop_z[j] == count_z;
      end_y[j] = point_loop_y[j] == count_y;
      end_x[j] = point_loop_x[j] == count_x;

      point_z[j + 1] = point_z[j] + (end_z[j] ? jump_z : step_z);
      point_loop_z[j + 1] = end_z[j] ? 5'd0 : point_loop_z[j] + 5'd1;

      point_y[j + 1] = point_y[j];
      point_loop_y[j + 1] = point_loop_y[j];
      if (end_z[j]) begin
        point_y[j + 1] = point_y[j] + (end_y[j] ? jump_y : step_y);
        point_loop_y[j + 1] = end_y[j] ? 5'd0 : point_loop_y[j] + 5'd1;
      end

      point_x[j + 1] = point_x[j];
      point_loop_x[j + 1] = point_loop_x[j];
      if (end_z[j] && end_y[j]) begin
        point_x[j + 1] = point_x[j] + (end_x[j] ? jump_x : step_x);
        point_loop_x[j + 1] = end_x[j] ? 5'd0 : point_loop_x[j] + 5'd1;
      end

      point_alive[j + 1] = point_alive[j] && !(end_z[j] && end_y[j] && end_x[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_valid <= 1'b0;
    end else if (load) begin
      walk_valid <= 1'b1;
    end else if (generated_free) begin
      walk_valid <= point_alive[4];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      walk_x <= descriptor[14:10];
      walk_y <= descriptor[9:5];
      walk_z <= descriptor[4:0];
      loop_z <= 5'd0;
      loop_y <= 5'd0;
      loop_x <= 5'd0;
    end else if (generated_free) begin
      walk_x <= point_x[4];
      walk_y <= point_y[4];
      walk_z <= point_z[4];
      loop_z <= point_loop_z[4];
      loop_y <= point_loop_y[4];
      loop_x <= point_loop_x[4];
    end
  end

  // GENERATED GROUP
  logic [14:0] generated_coord [4];
  logic [3:0]  generated_alive;

  always_ff @(posedge clk) begin
    if (reset || load) begin
      generated_valid <= 1'b0;
    end else if (generated_free) begin
      generated_valid <= walk_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (generated_free) begin
      for (int j = 0; j < 4; j++) begin
        generated_coord[j] <= {point_x[j], point_y[j], point_z[j]};
        generated_alive[j] <= point_alive[j];
      end
    end
  end

  // SHELL INDEX, RUN LINKS AND FINAL FLAGS
  logic        point_in_shell [4];
  logic [12:0] point_index [4];
  logic [12:0] previous_index;
  logic        previous_in_shell;
  logic [3:0]  group_link;
  logic [3:0]  group_void;
  logic [3:0]  group_odd;
  logic [3:0]  group_final;

  for (genvar j = 0; j < 4; j++) begin : g_index
    hfu_shell_index u_index (
      .coord(generated_coord[j]),
      .in_shell(point_in_shell[j]),
      .index(point_index[j])
    );
  end

  always_comb begin
    group_link[0] = previous_in_shell && point_in_shell[0] && generated_alive[0] && point_index[0] == previous_index + 13'd1;
    for (int j = 1; j < 4; j++) begin
      group_link[j] = point_in_shell[j - 1] && point_in_shell[j] && generated_alive[j] && point_index[j] == point_index[j - 1] + 13'd1;
    end
  end

  logic [4:0] final_x [4];
  logic [4:0] final_y [4];
  logic [4:0] final_z [4];
  logic       owned [4];
  logic [1:0] last_phase [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      final_x[j] = generated_coord[j][14:10];
      final_y[j] = generated_coord[j][9:5];
      final_z[j] = generated_coord[j][4:0];
      owned[j] = !final_x[j][4] && !final_y[j][4] && !final_z[j][4];

      if (final_z[j] < 5'd3) begin
        last_phase[j] = 2'd2;
      end else if (final_y[j] < 5'd3) begin
        last_phase[j] = 2'd1;
      end else begin
        last_phase[j] = 2'd0;
      end

      group_final[j] = walk_receive && owned[j] && point_in_shell[j] && last_phase[j] == walk_phase;
      group_void[j] = !point_in_shell[j];
      group_odd[j] = point_index[j][0];
    end
  end

  // The link of the first point of a group compares with the last point of the group before.
  always_ff @(posedge clk) begin
    if (reset || load) begin
      previous_in_shell <= 1'b0;
    end else if (window_free && generated_valid) begin
      previous_in_shell <= point_in_shell[3] && generated_alive[3];
    end
  end

  always_ff @(posedge clk) begin
    if (window_free && generated_valid) begin
      previous_index <= point_index[3];
    end
  end

  // REQUEST WINDOW
  logic [14:0] window_coord [4];
  logic [3:0]  window_alive;
  logic [3:0]  window_link;
  logic [3:0]  window_void;
  logic [3:0]  window_odd;
  logic [3:0]  window_final;
  logic [14:0] head_coord [4];
  logic [3:0]  head_alive;
  logic [3:0]  head_link;
  logic [3:0]  head_void;
  logic [3:0]  head_odd;
  logic [3:0]  head_final;
  logic [1:0]  head_point;   // first point of the next request in the head group

  always_ff @(posedge clk) begin
    if (reset || load) begin
      window_valid <= 1'b0;
    end else if (request_taken && request_last) begin
      window_valid <= 1'b0;
    end else if (window_free) begin
      window_valid <= generated_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (window_free) begin
      for (int point = 0; point < 4; point++) begin
        window_coord[point] <= generated_coord[point];
      end
      window_alive <= generated_alive;
      window_link <= group_link;
      window_void <= group_void;
      window_odd <= group_odd;
      window_final <= group_final;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || load) begin
      head_valid <= 1'b0;
      head_point <= 2'd0;
    end else if (request_taken && request_last) begin
      head_valid <= 1'b0;
      head_point <= 2'd0;
    end else begin
      if (head_free) begin
        head_valid <= window_valid;
      end
      if (request_taken) begin
        head_point <= request_end[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      for (int point = 0; point < 4; point++) begin
        head_coord[point] <= window_coord[point];
      end
      head_alive <= window_alive;
      head_link <= window_link;
      head_void <= window_void;
      head_odd <= window_odd;
      head_final <= window_final;
    end
  end

  // REQUEST CUT
  logic [7:0] span_alive;
  logic [7:0] span_link;
  logic [7:0] span_final;
  logic [2:0] head_start;
  logic [2:0] next_start;
  logic [2:0] ahead_link;
  logic [3:0] ahead_final;
  logic       walk_drained;

  assign span_alive = {window_alive & {4{window_valid}}, head_alive};
  assign span_link = {window_link & {4{window_valid}}, head_link};
  assign span_final = {window_final, head_final};
  assign head_start = {1'b0, head_point};
  assign next_start = head_start + 3'd1;
  assign ahead_link = span_link[next_start +: 3];
  assign ahead_final = span_final[head_start +: 4];
  assign walk_drained = !walk_valid && !generated_valid;

  assign request_valid = head_valid && (window_valid || walk_drained);
  assign request_coord = head_coord[head_point];
  assign request_odd = head_odd[head_point];
  assign request_void = head_void[head_point];

  always_comb begin
    if (request_void || !ahead_link[0]) begin
      request_count = 3'd1;
    end else if (!ahead_link[1]) begin
      request_count = 3'd2;
    end else if (request_odd || !ahead_link[2]) begin
      request_count = 3'd3;
    end else begin
      request_count = 3'd4;
    end
  end

  always_comb begin
    request_final[0] = ahead_final[0];
    request_final[1] = ahead_final[1] && request_count > 3'd1;
    request_final[2] = ahead_final[2] && request_count > 3'd2;
    request_final[3] = ahead_final[3] && request_count > 3'd3;
  end

  assign request_end = head_start + request_count;
  assign request_last = !span_alive[request_end];

  // IDLE
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
    end else if (load) begin
      idle <= 1'b0;
    end else if (request_taken && request_last) begin
      idle <= 1'b1;
    end
  end

endmodule
