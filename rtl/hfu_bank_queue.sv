// Request queue of one bank source, with a registered head that an empty queue loads straight from the input.
module hfu_bank_queue #(
  parameter int WIDTH = 43,
  parameter int DEPTH = 8       // entries, head included
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             backlog     // entries wait behind the head
);

  localparam int STORE_DEPTH = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(STORE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(STORE_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(STORE_DEPTH - 1);

  logic [WIDTH-1:0]         entries [STORE_DEPTH];
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   count;

  logic load_input;
  logic load_entry;
  logic store_input;

  assign backlog = count != '0;

  // STEERING
  assign load_input = push && (!head_valid || (pop && !backlog));
  assign load_entry = pop && backlog;
  assign store_input = push && !load_input;

  // HEAD
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= push || backlog || (head_valid && !pop);
    end
  end

  always_ff @(posedge clk) begin
    if (load_input) begin
      head_data <= push_data;
    end else if (load_entry) begin
      head_data <= entries[read_pointer];
    end
  end

  // STORAGE
  always_ff @(posedge clk) begin
    if (store_input) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (store_input) begin
      write_pointer <= (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (load_entry) begin
      read_pointer <= (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
    end
  end

  // The top sends only with a credit, so the count never passes STORE_DEPTH.
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (store_input && !load_entry) begin
      count <= count + 1'b1;
    end else if (load_entry && !store_input) begin
      count <= count - 1'b1;
    end
  end

endmodule
