// Phase control of the fold: start, barriers, send phases and done.
module hfu_fold_control (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  output logic       busy,
  output logic [1:0] phase,                 // receive phase
  output logic       phase_start,           // send walk of phase_select may begin
  output logic [1:0] phase_select,
  input  logic [2:0] phases_sent,
  input  logic [2:0] walks_done,
  input  logic       accumulate_request_valid,
  input  logic       accumulate_quiet,
  output logic       accumulated,           // barrier of phase z passed
  input  logic       sums_empty,
  input  logic       drain_idle
);

  // QUIET SAMPLING
  // The quiet flag from the top lags the request register by the mapper, the link and its own
  // register, so it is trusted only after three empty cycles.
  logic [1:0] empty_cycles;

  always_ff @(posedge clk) begin
    if (reset || accumulate_request_valid) begin
      empty_cycles <= 2'd0;
    end else if (empty_cycles != 2'd3) begin
      empty_cycles <= empty_cycles + 2'd1;
    end
  end

  // BARRIER
  logic walk_done;
  logic barrier;

  always_comb begin
    case (phase)
      2'd0: walk_done = walks_done[0];
      2'd1: walk_done = walks_done[1];
      default: walk_done = walks_done[2];
    endcase
  end

  assign barrier = busy && !accumulated && walk_done && !accumulate_request_valid && empty_cycles == 2'd3 && accumulate_quiet;

  always_ff @(posedge clk) begin
    if (reset || start) begin
      phase <= 2'd0;
      accumulated <= 1'b0;
    end else if (barrier) begin
      if (phase == 2'd2) begin
        accumulated <= 1'b1;
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // SEND PHASES
  always_ff @(posedge clk) begin
    if (reset) begin
      phase_start <= 1'b0;
    end else begin
      phase_start <= start || (barrier && phase != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      phase_select <= 2'd0;
    end else if (barrier && phase != 2'd2) begin
      phase_select <= phase + 2'd1;
    end
  end

  // DONE
  logic finished;

  assign finished = accumulated && phases_sent == 3'b111 && sums_empty && drain_idle;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (finished) begin
      busy <= 1'b0;
    end
  end

endmodule
