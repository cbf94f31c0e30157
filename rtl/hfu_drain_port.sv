// Drain output register with a skid entry towards the fold partition.
module hfu_drain_port (
  input  logic          clk,
  input  logic          reset,
  input  logic          fold_valid,
  output logic          fold_ready,     // flop
  input  logic [255:0]  fold_data,
  input  logic [11:0]   fold_address,
  output logic          drain_valid,    // flop, before forcing
  input  logic          drain_ready,
  output logic [255:0]  drain_data,
  output logic [11:0]   drain_addr,
  output logic          empty           // no beat held
);

  logic         fold_fire;
  logic         output_load;
  logic         skid_valid;
  logic         skid_next;
  logic [255:0] skid_data;
  logic [11:3]  skid_address;

  assign fold_fire = fold_valid && fold_ready;
  assign empty = !drain_valid && !skid_valid;
  assign output_load = !drain_valid || drain_ready;
  assign skid_next = !output_load && (skid_valid || fold_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_valid <= 1'b0;
      skid_valid <= 1'b0;
      fold_ready <= 1'b0;
    end else begin
      if (output_load) begin
        drain_valid <= skid_valid || fold_fire;
      end
      skid_valid <= skid_next;
      fold_ready <= !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && skid_valid) begin
      drain_data <= skid_data;
      drain_addr[11:3] <= skid_address;
    end else if (output_load && fold_fire) begin
      drain_data <= fold_data;
      drain_addr[11:3] <= fold_address[11:3];
    end
    if (fold_fire && !output_load) begin
      skid_data <= fold_data;
      skid_address <= fold_address[11:3];
    end
  end

  // A drain address is a line address: its three low bits are zero, and the
  // fold partition ties them low. They are not registered, so no register
  // takes a pin that has no timing arc.
  assign drain_addr[2:0] = 3'd0;

endmodule
