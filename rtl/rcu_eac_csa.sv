module rcu_eac_csa #(
  parameter int ROWS = 1
) (
  input  logic [7*ROWS-1:0] x,
  input  logic [7*ROWS-1:0] y,
  input  logic [7*ROWS-1:0] z,
  output logic [7*ROWS-1:0] sum,
  output logic [7*ROWS-1:0] carry
);

  localparam logic [7*ROWS-1:0] LOW_BITS = {ROWS{7'b0000001}};

  logic [7*ROWS-1:0] majority;

  assign sum = x ^ y ^ z;
  assign majority = (x & y) | (x & z) | (y & z);

  // the carry out of bit 6 of a row weighs 2^7, which is 1 mod 127
  assign carry = ((majority << 1) & ~LOW_BITS) | ((majority >> 6) & LOW_BITS);

endmodule
