module rcu_accumulators
  import rcu_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic write,
  input  logic [4:0] write_row,
  input  logic [LANES*RES_BITS-1:0] write_data,
  input  logic [4:0] read_row,
  output logic [LANES*RES_BITS-1:0] read_data
);

  wire [ROWS-1:0][LANES*RES_BITS-1:0] value;

  for (genvar row = 0; row < ROWS; row++) begin : row_
    logic row_write;
    logic row_clk;
    logic [LANES*RES_BITS-1:0] stored;

    assign row_write = write && write_row == row;

    rcu_icg u_gate (
      .clk(clk),
      .enable(row_write),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= write_data;
    end

    assign value[row] = stored;
  end

  assign read_data = value[read_row];

endmodule
