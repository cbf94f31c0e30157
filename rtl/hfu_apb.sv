// APB3 register slave on pclk with the APB ends of the command and status handshakes.
module hfu_apb (
  input  logic          pclk,
  input  logic          reset,
  input  logic          force_idle,           // APB reset, outputs forced low
  input  logic [11:0]   paddr,
  input  logic          psel,
  input  logic          penable,
  input  logic          pwrite,
  input  logic [31:0]   pwdata,
  output logic [31:0]   prdata,
  output logic          pready,
  output logic          pslverr,

  // reset link
  output logic          link_request,
  output logic          link_acknowledge,
  input  logic          core_link_request,
  input  logic          core_link_acknowledge,

  // command handshake
  output logic          command_toggle,
  output logic          command_start,
  output logic          command_epoch,
  output logic          command_clear,
  input  logic          command_acknowledge,
  output logic [377:0]  descriptors,

  // status handshake
  input  logic          status_toggle,
  output logic          status_acknowledge,
  input  logic          status_busy,
  input  logic          status_done,
  input  logic [1:0]    status_phase,
  input  logic [3:0]    status_saturated,
  input  logic [15:0]   status_coord_errors,
  input  logic [15:0]   status_flit_drops,
  input  logic [15:0]   status_parity_errors,
  input  logic [15:0]   status_read_latency,
  input  logic [63:0]   status_stalls,
  input  logic          status_core_ready,
  input  logic          status_command_seen    // core command acknowledge when the snapshot was taken
);

  // RESET LINK
  logic active;
  logic core_resetting;
  logic crossing_clear;

  hfu_reset_link u_link (
    .clk(pclk),
    .reset(reset),
    .peer_request(core_link_request),
    .peer_acknowledge(core_link_acknowledge),
    .request(link_request),
    .acknowledge(link_acknowledge),
    .active(active),
    .peer_resetting(core_resetting)
  );

  assign crossing_clear = reset || !active;

  // STATUS CAPTURE
  logic status_toggle_sync;
  logic command_acknowledge_sync;

  // The toggle passes one stage more than the reset link's request, so that
  // a toggle that a core reset clears is never seen before the request that
  // holds this end clear (design review, finding S1).
  logic status_toggle_early;

  hfu_sync u_status_sync (
    .clk(pclk),
    .reset(crossing_clear),
    .data_in(status_toggle),
    .data_out(status_toggle_early)
  );

  always_ff @(posedge pclk) begin
    if (crossing_clear) begin
      status_toggle_sync <= 1'b0;
    end else begin
      status_toggle_sync <= status_toggle_early;
    end
  end

  hfu_sync u_command_sync (
    .clk(pclk),
    .reset(crossing_clear),
    .data_in(command_acknowledge),
    .data_out(command_acknowledge_sync)
  );

  logic        status_valid;
  logic        status_capture;
  logic        copy_busy;
  logic        copy_done;
  logic [1:0]  copy_phase;
  logic [3:0]  copy_saturated;
  logic [15:0] copy_coord_errors;
  logic [15:0] copy_flit_drops;
  logic [15:0] copy_parity_errors;
  logic [15:0] copy_read_latency;
  logic [63:0] copy_stalls;
  logic        copy_core_ready;
  logic        start_pending;
  logic        start_write;
  logic        clear_write;
  logic        status_current;

  // A snapshot taken before the core received the last command is acknowledged but not copied,
  // so a read after CLEAR or START never shows the state from before it.
  assign status_capture = active && status_toggle_sync != status_acknowledge;
  assign status_current = status_capture && status_command_seen == command_toggle;

  always_ff @(posedge pclk) begin
    if (crossing_clear) begin
      status_acknowledge <= 1'b0;
      status_valid <= 1'b0;
    end else begin
      if (status_capture) begin
        status_acknowledge <= !status_acknowledge;
      end
      if (status_current) begin
        status_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (status_current) begin
      copy_busy <= status_busy;
      copy_done <= status_done;
      copy_phase <= status_phase;
      copy_read_latency <= status_read_latency;
      copy_core_ready <= status_core_ready;
    end
  end

  always_ff @(posedge pclk) begin
    if (clear_write) begin
      copy_saturated <= 4'd0;
      copy_coord_errors <= 16'd0;
      copy_flit_drops <= 16'd0;
      copy_parity_errors <= 16'd0;
      copy_stalls <= 64'd0;
    end else if (status_current) begin
      copy_saturated <= status_saturated;
      copy_coord_errors <= status_coord_errors;
      copy_flit_drops <= status_flit_drops;
      copy_parity_errors <= status_parity_errors;
      copy_stalls <= status_stalls;
    end
  end

  // The start counts as busy until a snapshot taken after the core received it has arrived.
  always_ff @(posedge pclk) begin
    if (crossing_clear) begin
      start_pending <= 1'b0;
    end else if (start_write) begin
      start_pending <= 1'b1;
    end else if (status_current) begin
      start_pending <= 1'b0;
    end
  end

  // A CONTROL command stays open until a snapshot taken after the core
  // received it has arrived. The core acknowledges with one toggle bit, so a
  // second command inside that round trip would let a snapshot from before
  // the first one pass as current.
  logic command_write;
  logic command_open;

  always_ff @(posedge pclk) begin
    if (crossing_clear) begin
      command_open <= 1'b0;
    end else if (command_write) begin
      command_open <= 1'b1;
    end else if (status_current) begin
      command_open <= 1'b0;
    end
  end

  logic busy;
  logic core_available;
  logic command_in_flight;
  logic descriptors_locked;

  assign busy = start_pending || (status_valid && copy_busy);
  assign core_available = status_valid && copy_core_ready;
  assign command_in_flight = command_open || command_toggle != command_acknowledge_sync;
  assign descriptors_locked = busy || (!status_valid && !core_resetting);

  // RESPONSE REGISTERS
  logic [31:0] prdata_register;
  logic        pready_register;
  logic        pslverr_register;

  // ADDRESS DECODE
  logic       access_start;
  logic       aligned;
  logic       select_control;
  logic       select_status;
  logic       select_counter;
  logic       select_descriptor;
  logic [2:0] descriptor_number;
  logic [1:0] descriptor_field;
  logic       core_state;
  logic       read_only;

  assign access_start = psel && !pready_register;
  assign aligned = paddr[1:0] == 2'd0;
  assign descriptor_number = paddr[6:4];
  assign descriptor_field = paddr[3:2];
  assign select_control = paddr == 12'h000;
  assign select_status = paddr == 12'h004;
  assign select_counter = aligned && ((paddr[11:5] == 7'd0 && paddr[4:2] >= 3'd2 && paddr[4:2] <= 3'd5) || paddr[11:4] == 8'h02);
  assign select_descriptor = aligned && paddr[11:7] == 5'b00010 && descriptor_number <= 3'd5;
  assign core_state = select_control || select_status || select_counter;
  assign read_only = select_status || select_counter;

  // ACCESS CHECKS
  logic error;

  always_comb begin
    error = 1'b0;
    if (!core_state && !select_descriptor) begin
      error = 1'b1;
    end else if (core_state && !core_available) begin
      error = 1'b1;
    end else if (pwrite && read_only) begin
      error = 1'b1;
    end else if (pwrite && select_descriptor && descriptors_locked) begin
      error = 1'b1;
    end else if (pwrite && select_control && (command_in_flight || (pwdata[0] && busy))) begin
      error = 1'b1;
    end
  end

  // CONTROL AND COMMAND
  logic control_write;
  logic epoch;

  assign control_write = access_start && pwrite && select_control && !error;
  assign start_write = control_write && pwdata[0];
  assign clear_write = control_write && pwdata[2];
  assign command_write = control_write && (pwdata[0] || pwdata[2]);

  always_ff @(posedge pclk) begin
    if (reset) begin
      epoch <= 1'b0;
    end else if (control_write) begin
      epoch <= pwdata[1];
    end
  end

  always_ff @(posedge pclk) begin
    if (crossing_clear) begin
      command_toggle <= 1'b0;
    end else if (command_write) begin
      command_toggle <= !command_toggle;
    end
  end

  always_ff @(posedge pclk) begin
    if (command_write) begin
      command_start <= pwdata[0];
      command_epoch <= pwdata[1];
      command_clear <= pwdata[2];
    end
  end

  // DESCRIPTORS
  logic [14:0] descriptor_base [6];
  logic [15:0] descriptor_loop [6][3];   // {skip, step, count minus one}; loop 0 z, 1 y, 2 x

  localparam logic [15:0] LOOP_19 = {6'd45, 5'd1, 5'd18};   // skip -19
  localparam logic [15:0] LOOP_3  = {6'd61, 5'd1, 5'd2};    // skip -3
  localparam logic [15:0] LOOP_16 = {6'd48, 5'd1, 5'd15};   // skip -16

  // Reset values walk the 16 x 16 x 16 block, descriptor 0 in the low bits
  localparam logic [89:0] RESET_BASE = {
    15'd0,
    {5'd0, 5'd0, 5'd16},
    15'd0,
    {5'd0, 5'd16, 5'd0},
    15'd0,
    {5'd16, 5'd0, 5'd0}
  };

  localparam logic [287:0] RESET_LOOP = {
    LOOP_16, LOOP_16, LOOP_3,
    LOOP_16, LOOP_16, LOOP_3,
    LOOP_16, LOOP_3, LOOP_19,
    LOOP_16, LOOP_3, LOOP_19,
    LOOP_3, LOOP_19, LOOP_19,
    LOOP_3, LOOP_19, LOOP_19
  };

  logic descriptor_write;

  assign descriptor_write = access_start && pwrite && select_descriptor && !error;

  for (genvar n = 0; n < 6; n++) begin : g_descriptor
    always_ff @(posedge pclk) begin
      if (reset) begin
        descriptor_base[n] <= RESET_BASE[15 * n +: 15];
      end else if (descriptor_write && descriptor_number == 3'(n) && descriptor_field == 2'd0) begin
        descriptor_base[n] <= pwdata[14:0];
      end
    end

    for (genvar l = 0; l < 3; l++) begin : g_loop
      always_ff @(posedge pclk) begin
        if (reset) begin
          descriptor_loop[n][l] <= RESET_LOOP[48 * n + 16 * l +: 16];
        end else if (descriptor_write && descriptor_number == 3'(n) && descriptor_field == 2'(l + 1)) begin
          descriptor_loop[n][l] <= {pwdata[21:16], pwdata[12:8], pwdata[4:0]};
        end
      end
    end

    assign descriptors[63 * n +: 63] = {descriptor_loop[n][2], descriptor_loop[n][1], descriptor_loop[n][0], descriptor_base[n]};
  end

  // READ DATA
  logic [31:0] read_data;
  logic [15:0] read_loop;

  always_comb begin
    case (descriptor_field)
      2'd1: read_loop = descriptor_loop[descriptor_number][0];
      2'd2: read_loop = descriptor_loop[descriptor_number][1];
      default: read_loop = descriptor_loop[descriptor_number][2];
    endcase
  end

  always_comb begin
    read_data = 32'd0;
    if (select_descriptor) begin
      if (descriptor_field == 2'd0) begin
        read_data = {17'd0, descriptor_base[descriptor_number]};
      end else begin
        read_data = {10'd0, read_loop[15:10], 3'd0, read_loop[9:5], 3'd0, read_loop[4:0]};
      end
    end else begin
      case (paddr[7:2])
        6'h00: read_data = {30'd0, epoch, 1'b0};
        6'h01: read_data = {20'd0, copy_saturated, 4'd0, copy_phase, copy_done && !busy, busy};
        6'h02: read_data = {16'd0, copy_coord_errors};
        6'h03: read_data = {16'd0, copy_flit_drops};
        6'h04: read_data = {16'd0, copy_parity_errors};
        6'h05: read_data = {16'd0, copy_read_latency};
        6'h08: read_data = {16'd0, copy_stalls[15:0]};
        6'h09: read_data = {16'd0, copy_stalls[31:16]};
        6'h0a: read_data = {16'd0, copy_stalls[47:32]};
        6'h0b: read_data = {16'd0, copy_stalls[63:48]};
        default: read_data = 32'd0;
      endcase
    end
  end

  // RESPONSE
  // A transfer is decided in its first selected cycle, normally the setup phase, so the access phase
  // sees only flops. An access phase that meets a slave just out of reset is decided there instead.
  always_ff @(posedge pclk) begin
    if (reset) begin
      prdata_register <= 32'd0;
      pready_register <= 1'b0;
      pslverr_register <= 1'b0;
    end else begin
      prdata_register <= (access_start && !pwrite && !error) ? read_data : 32'd0;
      pready_register <= access_start;
      pslverr_register <= access_start && error;
    end
  end

  assign prdata = force_idle ? 32'd0 : prdata_register;
  assign pready = pready_register && !force_idle;
  assign pslverr = pslverr_register && !force_idle;

endmodule
