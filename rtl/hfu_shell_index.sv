// Shell index of a local grid coordinate.
module hfu_shell_index (
  input  logic [14:0] coord,    // {x, y, z}
  output logic        in_shell,
  output logic [12:0] index
);

  logic [4:0] x;
  logic [4:0] y;
  logic [4:0] z;

  assign x = coord[14:10];
  assign y = coord[9:5];
  assign z = coord[4:0];

  // AXIS CLASSES
  logic x_low;
  logic x_high;
  logic y_low;
  logic y_high;
  logic z_low;
  logic z_high;
  logic out_of_range;

  assign x_low = x < 5'd3;
  assign x_high = x >= 5'd16;
  assign y_low = y < 5'd3;
  assign y_high = y >= 5'd16;
  assign z_low = z < 5'd3;
  assign z_high = z >= 5'd16;
  assign out_of_range = (x > 5'd18) || (y > 5'd18) || (z > 5'd18);

  // PLANE PREFIX
  logic [12:0] plane_prefix;

  always_comb begin
    if (x_low) begin
      plane_prefix = 13'd361 * {8'd0, x};
    end else if (x_high) begin
      plane_prefix = 13'd3579 + 13'd361 * {8'd0, x - 5'd16};
    end else begin
      plane_prefix = 13'd1083 + 13'd192 * {8'd0, x - 5'd3};
    end
  end

  // ROW PREFIX AND COLUMN
  logic       full_plane;
  logic       full_row;
  logic [8:0] row_prefix;
  logic [4:0] column;

  assign full_plane = x_low || x_high;
  assign full_row = y_low || y_high;

  always_comb begin
    if (full_plane) begin
      row_prefix = 9'd19 * {4'd0, y};
    end else if (y_low) begin
      row_prefix = 9'd19 * {4'd0, y};
    end else if (y_high) begin
      row_prefix = 9'd135 + 9'd19 * {4'd0, y - 5'd16};
    end else begin
      row_prefix = 9'd57 + 9'd6 * {4'd0, y - 5'd3};
    end
  end

  always_comb begin
    if (full_plane || full_row || z_low) begin
      column = z;
    end else begin
      column = z - 5'd13;
    end
  end

  assign index = plane_prefix + {4'd0, row_prefix} + {8'd0, column};
  assign in_shell = !out_of_range && (full_plane || full_row || z_low || z_high);

endmodule
