// Fold request mapper that splits a word-aligned request into its two bank operations.
module hfu_request_mapper #(
  parameter bit READ_SOURCE = 1'b0
) (
  input  logic          clk,
  input  logic          reset,
  input  logic          reset_pin_n,       // raw rst_n, for the shape check only
  input  logic          accept_enable,     // every bank out of its clear pass
  input  logic          request_valid,
  output logic          request_ready,     // flop
  input  logic [14:0]   request_coord,
  input  logic [2:0]    request_count,
  input  logic [127:0]  request_value,
  input  logic [3:0]    request_final,
  input  logic [3:0]    request_tag,
  input  logic [3:0]    bank_credit,
  input  logic [3:0]    bank_quiet,        // quiet bit of this source in each bank
  output logic [3:0]    link_valid,
  output logic [39:0]   link_address,      // 10 bits a bank
  output logic [255:0]  link_value,        // 64 bits a bank
  output logic [7:0]    link_clear,        // 2 bits a bank
  output logic [19:0]   link_tag,          // 5 bits a bank
  output logic          quiet,             // flop
  output logic          idle
);

  // MAP THE INCOMING REQUEST
  logic        in_shell;
  logic [12:0] index;

  hfu_shell_index u_shell_index (
    .coord(request_coord),
    .in_shell(in_shell),
    .index(index)
  );

  logic [3:0]   point_valid;
  logic [3:0]   position_valid;   // half positions 0 to 3 over the two word parts
  logic [127:0] position_value;
  logic [3:0]   position_final;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      point_valid[j] = 3'(j) < request_count;
    end
    if (index[0]) begin
      position_valid = {point_valid[2:0], 1'b0};
      position_value = {request_value[95:0], 32'd0};
      position_final = {request_final[2:0], 1'b0};
    end else begin
      position_valid = point_valid;
      position_value = request_value;
      position_final = request_final;
    end
  end

  logic [3:0]   mapped_first_bank;   // one-hot
  logic [9:0]   mapped_address;
  logic [127:0] mapped_value;      // part 1 in bits 127:64
  logic [3:0]   mapped_clear;
  logic         mapped_second;

  always_comb begin
    mapped_first_bank = 4'b0001 << index[2:1];
    mapped_address = index[12:3];
    mapped_second = position_valid[2] || position_valid[3];
    for (int part = 0; part < 2; part++) begin
      for (int half = 0; half < 2; half++) begin
        if (position_valid[2 * part + half] && !READ_SOURCE) begin
          mapped_value[32 * (2 * part + half) +: 32] = position_value[32 * (2 * part + half) +: 32];
        end else begin
          mapped_value[32 * (2 * part + half) +: 32] = 32'd0;
        end
        if (READ_SOURCE) begin
          mapped_clear[2 * part + half] = position_valid[2 * part + half];
        end else begin
          mapped_clear[2 * part + half] = position_valid[2 * part + half] && position_final[2 * part + half];
        end
      end
    end
  end

  // MAPPER REGISTER AND SKID
  // Ready comes from a flop, so one more request can arrive after it falls and waits in the skid.
  logic         request_fire;
  logic         mapper_valid;
  logic         mapper_take;
  logic         mapper_send;
  logic         skid_valid;
  logic         skid_next;
  logic [3:0]   credit_available;

  logic [3:0]   mapper_first_bank;
  logic [9:0]   mapper_address;
  logic [127:0] mapper_value;
  logic [3:0]   mapper_clear;
  logic         mapper_second;
  logic [3:0]   mapper_tag;

  logic [3:0]   skid_first_bank;
  logic [9:0]   skid_address;
  logic [127:0] skid_value;
  logic [3:0]   skid_clear;
  logic         skid_second;
  logic [3:0]   skid_tag;

  logic [3:0]   second_bank;
  logic [3:0]   needed_banks;

  assign request_fire = request_valid && request_ready;
  assign second_bank = {mapper_first_bank[2:0], mapper_first_bank[3]};
  assign needed_banks = mapper_first_bank | (mapper_second ? second_bank : 4'd0);
  assign mapper_send = mapper_valid && (needed_banks & ~credit_available) == 4'd0;
  assign mapper_take = !mapper_valid || mapper_send;
  assign skid_next = !mapper_take && (skid_valid || request_fire);

  always_ff @(posedge clk) begin
    if (reset) begin
      mapper_valid <= 1'b0;
      skid_valid <= 1'b0;
      request_ready <= 1'b0;
    end else begin
      if (mapper_take) begin
        mapper_valid <= skid_valid || request_fire;
      end
      skid_valid <= skid_next;
      request_ready <= accept_enable && !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (mapper_take && skid_valid) begin
      mapper_first_bank <= skid_first_bank;
      mapper_address <= skid_address;
      mapper_value <= skid_value;
      mapper_clear <= skid_clear;
      mapper_second <= skid_second;
      mapper_tag <= skid_tag;
    end else if (mapper_take && request_fire) begin
      mapper_first_bank <= mapped_first_bank;
      mapper_address <= mapped_address;
      mapper_value <= mapped_value;
      mapper_clear <= mapped_clear;
      mapper_second <= mapped_second;
      mapper_tag <= request_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (request_fire && !mapper_take) begin
      skid_first_bank <= mapped_first_bank;
      skid_address <= mapped_address;
      skid_value <= mapped_value;
      skid_clear <= mapped_clear;
      skid_second <= mapped_second;
      skid_tag <= request_tag;
    end
  end

  // LINKS AND CREDITS
  // The second part's address steps on only when the first part sits in bank 3. The increment is
  // done here, off the mapper path, which already carries the shell index.
  logic [3:0] link_send;
  logic [9:0] part_address [2];

  assign part_address[0] = mapper_address;
  assign part_address[1] = mapper_address + {9'd0, mapper_first_bank[3]};

  assign link_send = mapper_send ? needed_banks : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      link_valid <= 4'd0;
    end else begin
      link_valid <= link_send;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic part;

    assign part = second_bank[b];

    always_ff @(posedge clk) begin
      if (link_send[b]) begin
        link_address[10 * b +: 10] <= part_address[part];
        link_value[64 * b +: 64] <= mapper_value[64 * part +: 64];
        link_clear[2 * b +: 2] <= mapper_clear[2 * part +: 2];
        link_tag[5 * b +: 5] <= {mapper_tag, part};
      end
    end

    hfu_credit_counter u_credit (
      .clk(clk),
      .reset(reset),
      .send(link_send[b]),
      .credit(bank_credit[b]),
      .available(credit_available[b])
    );
  end

  // QUIET
  assign idle = !mapper_valid && !skid_valid && link_valid == 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      quiet <= 1'b0;
    end else begin
      quiet <= idle && bank_quiet == 4'b1111;
    end
  end

  // REQUEST SHAPE
  // A request must stay within two words of the shell, or its parts would need a third bank.
  // The check waits for the reset pin, because every register is arbitrary until the
  // synchronised reset has reached it.
  always_ff @(posedge clk) begin
    if (reset_pin_n && !reset && request_fire) begin
      assert (in_shell && request_count != 3'd0 && {1'b0, request_count} + {3'd0, index[0]} <= 4'd4);
    end
  end

endmodule
