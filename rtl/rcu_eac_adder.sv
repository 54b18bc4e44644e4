module rcu_eac_adder (
  input  logic [6:0] x,
  input  logic [6:0] y,
  output logic [6:0] sum
);

  logic [6:0] generate1;
  logic [6:0] propagate1;
  logic [6:0] generate2;
  logic [6:0] propagate2;
  logic [6:0] generate3;
  logic [6:0] generate4;
  logic [6:0] propagate4;
  logic [6:0] generate7;

  assign generate1 = x & y;
  assign propagate1 = x ^ y;

  // cyclic prefix, each span ends at bit i and wraps below bit 0
  assign generate2 = generate1 | (propagate1 & {generate1[5:0], generate1[6]});
  assign propagate2 = propagate1 & {propagate1[5:0], propagate1[6]};
  assign generate3 = generate2 | (propagate2 & {generate1[4:0], generate1[6:5]});
  assign generate4 = generate2 | (propagate2 & {generate2[4:0], generate2[6:5]});
  assign propagate4 = propagate2 & {propagate2[4:0], propagate2[6:5]};
  assign generate7 = generate4 | (propagate4 & {generate3[2:0], generate3[6:3]});

  // an all-propagate sum gives 1111111, the second code of zero
  assign sum = propagate1 ^ {generate7[5:0], generate7[6]};

endmodule
