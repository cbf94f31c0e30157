// Core side of the APB crossings, the start sequencer and the status counters.
module hfu_core_control (
  input  logic          clk,
  input  logic          reset,

  // reset link
  output logic          link_request,
  output logic          link_acknowledge,
  input  logic          apb_link_request,
  input  logic          apb_link_acknowledge,

  // command handshake
  input  logic          command_toggle,
  input  logic          command_start,
  input  logic          command_epoch,
  input  logic          command_clear,
  output logic          command_acknowledge,
  input  logic [377:0]  apb_descriptors,
  output logic          command_pending,

  // status handshake
  output logic          status_toggle,
  input  logic          status_acknowledge,
  output logic          status_busy,
  output logic          status_done,
  output logic [1:0]    status_phase,
  output logic [3:0]    status_saturated,
  output logic [15:0]   status_coord_errors,
  output logic [15:0]   status_flit_drops,
  output logic [15:0]   status_parity_errors,
  output logic [15:0]   status_read_latency,
  output logic [63:0]   status_stalls,
  output logic          status_core_ready,
  output logic          status_command_seen,

  // banks
  input  logic [3:0]    bank_ready,
  input  logic [3:0]    bank_saturated,
  input  logic [3:0]    bank_stall,
  output logic          saturated_clear,
  output logic          ports_enabled,

  // spread sources
  input  logic          spread_quiet,       // spread registers empty and every bank quiet for them
  output logic          spread_enable,
  input  logic [2:0]    coord_error_count,
  input  logic          flit_drop,

  // fold partition
  output logic          fold_start,
  output logic          fold_epoch,
  output logic [377:0]  fold_descriptors,
  input  logic          fold_busy,
  input  logic [1:0]    fold_phase,
  input  logic          fold_parity_error,
  input  logic [15:0]   fold_read_latency,
  input  logic          drain_empty,        // the top's drain port holds no beat
  output logic          fold_busy_registered,
  output logic          sequencer_active
);

  // RESET LINK
  logic active;
  logic crossing_clear;

  hfu_reset_link u_link (
    .clk(clk),
    .reset(reset),
    .peer_request(apb_link_request),
    .peer_acknowledge(apb_link_acknowledge),
    .request(link_request),
    .acknowledge(link_acknowledge),
    .active(active),
    .peer_resetting()
  );

  assign crossing_clear = reset || !active;

  // PARTITION FLAGS
  logic       banks_ready;
  logic [3:0] saturated;
  logic [3:0] stall;
  logic       parity_error;
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      banks_ready <= 1'b0;
      saturated <= 4'd0;
      stall <= 4'd0;
      parity_error <= 1'b0;
      fold_busy_registered <= 1'b0;
      phase <= 2'd0;
    end else begin
      banks_ready <= bank_ready == 4'b1111;
      saturated <= bank_saturated;
      stall <= bank_stall;
      parity_error <= fold_parity_error;
      fold_busy_registered <= fold_busy;
      phase <= fold_phase;
    end
  end

  assign ports_enabled = banks_ready;

  // COMMAND RECEIVE
  logic command_sync;
  logic command_receive;
  logic start_receive;
  logic clear_receive;
  logic clear_pending;

  // The toggle passes one stage more than the reset link's request. An APB
  // reset clears the toggle on the edge that raises the request, and with
  // equal depths the toggle could resolve a cycle ahead of the request and
  // replay the held command. With the extra stage the request is seen first,
  // and it holds this end clear (design review, finding S1).
  logic command_sync_early;

  hfu_sync u_command_sync (
    .clk(clk),
    .reset(crossing_clear),
    .data_in(command_toggle),
    .data_out(command_sync_early)
  );

  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      command_sync <= 1'b0;
    end else begin
      command_sync <= command_sync_early;
    end
  end

  assign command_receive = active && command_sync != command_acknowledge;
  assign command_pending = command_receive || clear_pending || saturated_clear;

  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      command_acknowledge <= 1'b0;
    end else if (command_receive) begin
      command_acknowledge <= !command_acknowledge;
    end
  end

  // The clear pulse leaves the cycle after the command so that the banks' wake is up in time.
  always_ff @(posedge clk) begin
    if (reset) begin
      clear_pending <= 1'b0;
      saturated_clear <= 1'b0;
    end else begin
      clear_pending <= clear_receive;
      saturated_clear <= clear_pending;
    end
  end

  // START SEQUENCER
  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_LAUNCH,
    STATE_ARMED,
    STATE_RUN
  } sequencer_state_t;

  sequencer_state_t state;
  logic [1:0]       quiet_cycles;
  logic             done;

  // A start that meets a running fold is dropped, which only happens after an APB reset alone.
  assign start_receive = command_receive && command_start && state == STATE_IDLE && banks_ready;
  assign clear_receive = command_receive && command_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      quiet_cycles <= 2'd0;
      done <= 1'b0;
      fold_start <= 1'b0;
    end else begin
      fold_start <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start_receive) begin
            state <= STATE_DRAIN;
            done <= 1'b0;
          end
          quiet_cycles <= 2'd0;
        end
        // Quiet must hold for four cycles to cover the registered bank quiet flags behind the links.
        STATE_DRAIN: begin
          if (!spread_quiet) begin
            quiet_cycles <= 2'd0;
          end else if (quiet_cycles != 2'd3) begin
            quiet_cycles <= quiet_cycles + 2'd1;
          end else begin
            state <= STATE_LAUNCH;
            fold_start <= 1'b1;
          end
        end
        STATE_LAUNCH: begin
          state <= STATE_ARMED;
        end
        STATE_ARMED: begin
          if (fold_busy_registered) begin
            state <= STATE_RUN;
          end
        end
        // The fold partition goes idle once its packer is empty, while the
        // drain port here may still hold two beats for drain_ready.
        default: begin
          if (!fold_busy_registered && drain_empty) begin
            state <= STATE_IDLE;
            done <= 1'b1;
          end
        end
      endcase
    end
  end

  assign sequencer_active = state != STATE_IDLE;
  assign spread_enable = banks_ready && state == STATE_IDLE && !start_receive;

  // DESCRIPTOR CAPTURE
  // The APB side refuses descriptor writes from the start write on, so they are stable here.
  always_ff @(posedge clk) begin
    if (reset) begin
      fold_epoch <= 1'b0;
    end else if (start_receive) begin
      fold_epoch <= command_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (start_receive) begin
      fold_descriptors <= apb_descriptors;
    end
  end

  // COUNTERS
  logic        counter_clear;
  logic [15:0] coord_errors;
  logic [15:0] flit_drops;
  logic [15:0] parity_errors;
  logic [15:0] stalls [4];

  assign counter_clear = reset || clear_receive;

  hfu_event_counter #(.INCREMENT_WIDTH(3)) u_coord_errors (
    .clk(clk),
    .clear(counter_clear),
    .increment(coord_error_count),
    .count(coord_errors)
  );

  hfu_event_counter u_flit_drops (
    .clk(clk),
    .clear(counter_clear),
    .increment(flit_drop),
    .count(flit_drops)
  );

  hfu_event_counter u_parity_errors (
    .clk(clk),
    .clear(counter_clear),
    .increment(parity_error),
    .count(parity_errors)
  );

  for (genvar b = 0; b < 4; b++) begin : g_stall
    hfu_event_counter u_stalls (
      .clk(clk),
      .clear(counter_clear),
      .increment(stall[b]),
      .count(stalls[b])
    );
  end

  // STATUS SNAPSHOT
  logic status_acknowledge_sync;
  logic snapshot_take;

  hfu_sync u_status_sync (
    .clk(clk),
    .reset(crossing_clear),
    .data_in(status_acknowledge),
    .data_out(status_acknowledge_sync)
  );

  assign snapshot_take = active && status_toggle == status_acknowledge_sync;

  always_ff @(posedge clk) begin
    if (crossing_clear) begin
      status_toggle <= 1'b0;
    end else if (snapshot_take) begin
      status_toggle <= !status_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (snapshot_take) begin
      status_busy <= sequencer_active || start_receive;
      status_done <= done && !start_receive;
      status_phase <= phase;
      status_saturated <= saturated;
      status_coord_errors <= clear_receive ? 16'd0 : coord_errors;
      status_flit_drops <= clear_receive ? 16'd0 : flit_drops;
      status_parity_errors <= clear_receive ? 16'd0 : parity_errors;
      status_read_latency <= fold_read_latency;
      status_stalls <= clear_receive ? 64'd0 : {stalls[3], stalls[2], stalls[1], stalls[0]};
      status_core_ready <= banks_ready;
      status_command_seen <= command_receive ? !command_acknowledge : command_acknowledge;
    end
  end

endmodule
