module rcu_mismatch_log
  import rcu_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,

  input  logic               push,
  input  logic [4:0]         push_row,
  input  logic [COLUMNS-1:0] push_cols,
  input  logic               push_error,
  input  logic               pop,

  output logic [4:0]         count,
  output logic [4:0]         head_row,
  output logic [COLUMNS-1:0] head_cols,
  output logic               head_error,
  output logic               overflow
);

  localparam int DEPTH = 16;

  logic [4:0]         entry_row   [DEPTH];
  logic [COLUMNS-1:0] entry_cols  [DEPTH];
  logic               entry_error [DEPTH];
  logic [3:0]         head;
  logic [3:0]         tail;
  logic               full;
  logic               popped;
  logic               pushed;

  assign full = (count == 5'(DEPTH));
  assign popped = pop && (count != 5'd0);
  assign pushed = push && (!full || popped);
  assign tail = head + count[3:0];

  // pointers
  always_ff @(posedge clk) begin
    if (core_rst) begin
      head <= '0;
      count <= '0;
      overflow <= 1'b0;
    end else begin
      if (popped) begin
        head <= head + 4'd1;
      end
      count <= count + 5'(pushed) - 5'(popped);
      overflow <= push && !pushed;
    end
  end

  // storage
  // a push into a full log with a pop in the same cycle writes the slot being popped
  always_ff @(posedge clk) begin
    if (pushed) begin
      entry_row[tail] <= push_row;
      entry_cols[tail] <= push_cols;
      entry_error[tail] <= push_error;
    end
  end

  assign head_row = entry_row[head];
  assign head_cols = entry_cols[head];
  assign head_error = entry_error[head];

endmodule
