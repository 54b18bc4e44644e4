module rcu_eac_tree #(
  parameter int INPUTS = 9,
  parameter int OUTPUTS = 2
) (
  input  logic [INPUTS-1:0][6:0] rows_in,
  output logic [OUTPUTS-1:0][6:0] rows_out
);

  // rows left after each level, Dadda heights counted back from OUTPUTS
  function automatic int tree_levels(input int inputs, input int outputs);
    int height;
    int levels;
    height = outputs;
    levels = 0;
    for (int i = 0; i < 32; i++) begin
      if (height < inputs) begin
        height = height * 3 / 2;
        levels = levels + 1;
      end
    end
    tree_levels = levels;
  endfunction

  function automatic int tree_height(input int inputs, input int outputs, input int level);
    int height;
    height = outputs;
    for (int i = 0; i < 32; i++) begin
      if (i < tree_levels(inputs, outputs) - level) begin
        height = height * 3 / 2;
      end
    end
    tree_height = (height < inputs) ? height : inputs;
  endfunction

  localparam int LEVELS = tree_levels(INPUTS, OUTPUTS);

  wire [INPUTS-1:0][6:0] rows [LEVELS+1];

  assign rows[0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : level_
    localparam int HEIGHT = tree_height(INPUTS, OUTPUTS, level);
    localparam int NEXT = tree_height(INPUTS, OUTPUTS, level + 1);
    localparam int ADDERS = HEIGHT - NEXT;

    logic [7*ADDERS-1:0] sum;
    logic [7*ADDERS-1:0] carry;

    rcu_eac_csa #(
      .ROWS(ADDERS)
    ) u_csa (
      .x(rows[level][ADDERS-1:0]),
      .y(rows[level][2*ADDERS-1:ADDERS]),
      .z(rows[level][3*ADDERS-1:2*ADDERS]),
      .sum(sum),
      .carry(carry)
    );

    if (HEIGHT > 3 * ADDERS) begin : pass_
      assign rows[level + 1] = {{7*(INPUTS-NEXT){1'b0}}, rows[level][HEIGHT-1:3*ADDERS], carry, sum};
    end else begin : full_
      assign rows[level + 1] = {{7*(INPUTS-NEXT){1'b0}}, carry, sum};
    end
  end

  assign rows_out = rows[LEVELS][OUTPUTS-1:0];

endmodule
