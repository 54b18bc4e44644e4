module rcu_word_fold
  import rcu_pkg::*;
(
  input  logic                    clk,
  input  logic [RESULT_BITS-1:0]  word,
  output logic [RES_BITS-1:0]     residue
);

  typedef logic [RES_BITS-1:0] residue_t;

  // 3:2 compressor mod 127, the carry out of bit 6 wraps to bit 0
  function automatic residue_t eac_sum(residue_t a, residue_t b, residue_t c);
    return a ^ b ^ c;
  endfunction

  function automatic residue_t eac_carry(residue_t a, residue_t b, residue_t c);
    residue_t majority;
    majority = (a & b) | (a & c) | (b & c);
    return {majority[RES_BITS-2:0], majority[RES_BITS-1]};
  endfunction

  // chunks of 7 bits, 2^7 = 1 mod 127
  // bit 47 weighs -2^47, which is -32 = 95 mod 127, so it enters as its own operand
  residue_t operand [8];

  assign operand[0] = word[6:0];
  assign operand[1] = word[13:7];
  assign operand[2] = word[20:14];
  assign operand[3] = word[27:21];
  assign operand[4] = word[34:28];
  assign operand[5] = word[41:35];
  assign operand[6] = {2'b00, word[46:42]};
  assign operand[7] = {word[47], 1'b0, {5{word[47]}}};

  // stage 1: eight operands to two
  residue_t level1 [6];
  residue_t level2 [4];
  residue_t level3 [3];
  residue_t level4 [2];

  assign level1[0] = eac_sum(operand[0], operand[1], operand[2]);
  assign level1[1] = eac_carry(operand[0], operand[1], operand[2]);
  assign level1[2] = eac_sum(operand[3], operand[4], operand[5]);
  assign level1[3] = eac_carry(operand[3], operand[4], operand[5]);
  assign level1[4] = operand[6];
  assign level1[5] = operand[7];

  assign level2[0] = eac_sum(level1[0], level1[1], level1[2]);
  assign level2[1] = eac_carry(level1[0], level1[1], level1[2]);
  assign level2[2] = eac_sum(level1[3], level1[4], level1[5]);
  assign level2[3] = eac_carry(level1[3], level1[4], level1[5]);

  assign level3[0] = eac_sum(level2[0], level2[1], level2[2]);
  assign level3[1] = eac_carry(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];

  assign level4[0] = eac_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = eac_carry(level3[0], level3[1], level3[2]);

  residue_t partial_sum;
  residue_t partial_carry;

  always_ff @(posedge clk) begin
    partial_sum <= level4[0];
    partial_carry <= level4[1];
  end

  // stage 2: end-around-carry add
  logic [RES_BITS:0] total;
  residue_t folded;

  assign total = {1'b0, partial_sum} + {1'b0, partial_carry};
  assign folded = total[RES_BITS-1:0] + residue_t'(total[RES_BITS]);

  always_ff @(posedge clk) begin
    residue <= folded;
  end

endmodule
