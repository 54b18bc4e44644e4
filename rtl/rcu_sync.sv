module rcu_sync
  import rcu_pkg::*;
#(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] sync_stage1;
  logic [WIDTH-1:0] sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= async_in;
    sync_stage2 <= sync_stage1;
  end

  assign sync_out = sync_stage2;

endmodule
