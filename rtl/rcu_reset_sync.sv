module rcu_reset_sync
  import rcu_pkg::*;
(
  input  logic clk,
  input  logic pin_reset_n,
  output logic reset
);

  logic released;

  rcu_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk      (clk),
    .async_in (pin_reset_n),
    .sync_out (released)
  );

  always_ff @(posedge clk) begin
    reset <= ~released;
  end

endmodule
