module rcu_lane
  import rcu_pkg::*;
(
  input  logic clk,
  input  logic [RES_BITS*TERMS-1:0] a,
  input  logic [RES_BITS*TERMS-1:0] b,
  input  logic [RES_BITS-1:0] accumulator,
  output logic [RES_BITS-1:0] sum
);

  localparam int PRODUCT_ROWS = RES_BITS * TERMS;
  localparam int STAGE1_ROWS = 8;

  logic [PRODUCT_ROWS-1:0][6:0] partial;
  logic [STAGE1_ROWS-1:0][6:0] reduced;
  logic [STAGE1_ROWS-1:0][6:0] reduced_q;
  logic [6:0] accumulator_q;
  logic [STAGE1_ROWS:0][6:0] stage2_rows;
  logic [1:0][6:0] pair;

  // row i of a term is a * 2^i mod 127 when b bit i is set
  function automatic logic [PRODUCT_ROWS-1:0][6:0] partial_products(input logic [RES_BITS*TERMS-1:0] a_terms,
                                                                     input logic [RES_BITS*TERMS-1:0] b_terms);
    logic [13:0] doubled;
    for (int k = 0; k < TERMS; k++) begin
      doubled = {a_terms[7 * k +: 7], a_terms[7 * k +: 7]};
      for (int i = 0; i < 7; i++) begin
        partial_products[7 * k + i] = doubled[7 - i +: 7] & {7{b_terms[7 * k + i]}};
      end
    end
  endfunction

  assign partial = partial_products(a, b);

  // stage 1
  rcu_eac_tree #(
    .INPUTS(PRODUCT_ROWS),
    .OUTPUTS(STAGE1_ROWS)
  ) u_stage1_tree (
    .rows_in(partial),
    .rows_out(reduced)
  );

  always_ff @(posedge clk) begin
    reduced_q <= reduced;
    accumulator_q <= accumulator;
  end

  // stage 2
  assign stage2_rows = {accumulator_q, reduced_q};

  rcu_eac_tree #(
    .INPUTS(STAGE1_ROWS + 1),
    .OUTPUTS(2)
  ) u_stage2_tree (
    .rows_in(stage2_rows),
    .rows_out(pair)
  );

  rcu_eac_adder u_adder (
    .x(pair[0]),
    .y(pair[1]),
    .sum(sum)
  );

endmodule
