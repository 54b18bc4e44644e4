module rcu_element_fold
  import rcu_pkg::*;
(
  input  logic                   mxfp8,
  input  logic [7:0]             element,
  output logic [STORED_BITS-1:0] stored
);

  logic [RES_BITS-1:0] int8_residue;
  logic [RES_BITS-1:0] fp8_residue;
  logic [RES_BITS-1:0] residue;

  // the int8 sign bit weighs -128, which is -1 mod 127
  always_comb begin
    if (!element[7]) begin
      int8_residue = element[6:0];
    end else if (element[6:0] == 7'd0) begin
      int8_residue = 7'h7E;
    end else begin
      int8_residue = element[6:0] - 7'd1;
    end
  end

  // e4m3 significand rotated left by (exponent - 1) mod 7, subnormals at exponent 1
  logic [3:0]          exponent;
  logic [3:0]          significand;
  logic [2:0]          rotation;
  logic [RES_BITS-1:0] unsigned_residue;

  assign exponent = element[6:3];
  assign significand = (exponent == 4'd0) ? {1'b0, element[2:0]} : {1'b1, element[2:0]};

  always_comb begin
    case (exponent)
      4'd0, 4'd1, 4'd8, 4'd15: rotation = 3'd0;
      4'd2, 4'd9:              rotation = 3'd1;
      4'd3, 4'd10:             rotation = 3'd2;
      4'd4, 4'd11:             rotation = 3'd3;
      4'd5, 4'd12:             rotation = 3'd4;
      4'd6, 4'd13:             rotation = 3'd5;
      default:                 rotation = 3'd6;
    endcase
  end

  always_comb begin
    case (rotation)
      3'd0:    unsigned_residue = {3'b000, significand};
      3'd1:    unsigned_residue = {2'b00, significand, 1'b0};
      3'd2:    unsigned_residue = {1'b0, significand, 2'b00};
      3'd3:    unsigned_residue = {significand, 3'b000};
      3'd4:    unsigned_residue = {significand[2:0], 3'b000, significand[3]};
      3'd5:    unsigned_residue = {significand[1:0], 3'b000, significand[3:2]};
      default: unsigned_residue = {significand[0], 3'b000, significand[3:1]};
    endcase
  end

  assign fp8_residue = element[7] ? ~unsigned_residue : unsigned_residue;

  // stored with even parity over the eight bits
  assign residue = mxfp8 ? fp8_residue : int8_residue;
  assign stored = {^residue, residue};

endmodule
