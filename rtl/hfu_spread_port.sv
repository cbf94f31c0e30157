// One spread stream from its input port to the four bank links.
module hfu_spread_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         force_idle,      // core reset, port forced low
  input  logic         accept_enable,
  input  logic         in_valid,
  output logic         in_ready,        // flop, before forcing
  input  logic [14:0]  in_coord,
  input  logic [31:0]  in_value,
  input  logic [3:0]   bank_credit,
  output logic [3:0]   link_valid,
  output logic [9:0]   link_address,
  output logic         link_half,
  output logic [31:0]  link_value,
  output logic         coord_error,
  output logic         staged,          // a point in the input or mapper register
  output logic         idle
);

  // INPUT REGISTER AND SKID
  logic        main_valid;
  logic [14:0] main_coord;
  logic [31:0] main_value;
  logic        skid_valid;
  logic [14:0] skid_coord;
  logic [31:0] skid_value;
  logic        in_fire;
  logic        main_load;
  logic        skid_next;

  logic        mapper_valid;
  logic        mapper_in_shell;
  logic [3:0]  mapper_bank;     // one-hot
  logic [9:0]  mapper_address;
  logic        mapper_half;
  logic [31:0] mapper_value;
  logic        mapper_send;
  logic        mapper_take;

  assign in_fire = in_valid && in_ready && !force_idle;
  assign main_load = !main_valid || mapper_take;
  assign skid_next = !main_load && (skid_valid || in_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_load) begin
        main_valid <= skid_valid || in_fire;
      end
      skid_valid <= skid_next;
      in_ready <= accept_enable && !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (main_load && (skid_valid || in_fire)) begin
      main_coord <= skid_valid ? skid_coord : in_coord;
      main_value <= skid_valid ? skid_value : in_value;
    end
    if (in_fire && !main_load) begin
      skid_coord <= in_coord;
      skid_value <= in_value;
    end
  end

  // MAPPER
  logic        in_shell;
  logic [12:0] index;

  hfu_shell_index u_shell_index (
    .coord(main_coord),
    .in_shell(in_shell),
    .index(index)
  );

  logic [3:0] credit_available;

  assign mapper_send = mapper_valid && mapper_in_shell && |(mapper_bank & credit_available);
  assign mapper_take = !mapper_valid || !mapper_in_shell || mapper_send;

  always_ff @(posedge clk) begin
    if (reset) begin
      mapper_valid <= 1'b0;
    end else if (mapper_take) begin
      mapper_valid <= main_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mapper_take) begin
      mapper_in_shell <= in_shell;
      mapper_bank <= 4'b0001 << index[2:1];
      mapper_address <= index[12:3];
      mapper_half <= index[0];
      mapper_value <= main_value;
    end
  end

  // LINKS AND CREDITS
  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 4'd0;
      coord_error <= 1'b0;
    end else begin
      link_valid <= mapper_send ? mapper_bank : 4'd0;
      coord_error <= mapper_valid && !mapper_in_shell;
    end
  end

  always_ff @(posedge clk) begin
    if (mapper_send) begin
      link_address <= mapper_address;
      link_half <= mapper_half;
      link_value <= mapper_value;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_credit
    hfu_credit_counter u_credit (
      .clk(clk),
      .reset(reset),
      .send(mapper_send && mapper_bank[b]),
      .credit(bank_credit[b]),
      .available(credit_available[b])
    );
  end

  assign staged = main_valid || skid_valid || mapper_valid;
  assign idle = !in_ready && !staged && link_valid == 4'd0;

endmodule
