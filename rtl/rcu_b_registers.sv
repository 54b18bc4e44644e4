module rcu_b_registers
  import rcu_pkg::*;
(
  input  logic clk,
  input  logic test_enable,
  input  logic hold,
  input  logic swap,
  input  logic load_valid,
  input  logic [1:0] load_lane,
  input  logic [STORED_BITS*TERMS-1:0] load_data,
  output wire [LANES-1:0][RES_BITS*TERMS-1:0] residues,
  output wire [LANES-1:0] parity_fail
);

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_
    logic swap_enable;
    logic load_enable;
    logic current_clk;
    logic next_clk;
    logic [STORED_BITS*TERMS-1:0] current;
    logic [STORED_BITS*TERMS-1:0] next;
    logic [STORED_BITS*TERMS-1:0] selected;
    logic [RES_BITS*TERMS-1:0] lane_residues;
    logic [TERMS-1:0] parity_bad;

    assign swap_enable = swap && !hold;
    assign load_enable = load_valid && load_lane == lane && !hold;

    rcu_icg u_gate_current (
      .clk(clk),
      .enable(swap_enable),
      .test_enable(test_enable),
      .gated_clk(current_clk)
    );

    rcu_icg u_gate_next (
      .clk(clk),
      .enable(load_enable),
      .test_enable(test_enable),
      .gated_clk(next_clk)
    );

    // a load in the swap cycle lands in the new next bank
    always_ff @(posedge current_clk) begin
      current <= next;
    end

    always_ff @(posedge next_clk) begin
      next <= load_data;
    end

    // the swapping step reads the next bank, since the copy lands only at its own edge
    assign selected = swap ? next : current;

    for (genvar k = 0; k < TERMS; k++) begin : term_
      assign lane_residues[RES_BITS * k +: RES_BITS] = selected[STORED_BITS * k +: RES_BITS];
      assign parity_bad[k] = ^selected[STORED_BITS * k +: STORED_BITS];
    end

    assign residues[lane] = lane_residues;
    assign parity_fail[lane] = |parity_bad;
  end

endmodule
