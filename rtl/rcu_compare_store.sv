module rcu_compare_store
  import rcu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic test_enable,
  input  logic completion_valid,
  input  logic [4:0] completion_row,
  input  logic completion_void,
  input  logic [LANES*RES_BITS-1:0] completion_sum,
  input  logic result_valid,
  input  logic [4:0] result_row,
  input  logic [LANES*RES_BITS-1:0] result_residue,
  output logic cev_valid,
  output logic [4:0] cev_row,
  output logic [LANES-1:0] cev_mismatch,
  output logic [LANES-1:0] cev_overrun,
  output logic rev_valid,
  output logic [4:0] rev_row,
  output logic [LANES-1:0] rev_mismatch,
  output logic [LANES-1:0] rev_overrun
);

  localparam logic [1:0] EMPTY = 2'd0;
  localparam logic [1:0] SUM = 2'd1;
  localparam logic [1:0] VOID = 2'd2;
  localparam logic [1:0] RESULT = 2'd3;

  function automatic logic is_zero(input logic [6:0] value);
    is_zero = value == 7'h00 || value == 7'h7f;
  endfunction

  function automatic logic residue_equal(input logic [6:0] x, input logic [6:0] y);
    residue_equal = x == y || (is_zero(x) && is_zero(y));
  endfunction

  wire [ROWS-1:0][LANES-1:0][1:0] state;
  wire [ROWS-1:0][LANES-1:0][6:0] value;
  logic same_row;
  logic [LANES-1:0][1:0] completion_row_state;
  logic [LANES-1:0][6:0] completion_row_value;
  logic [LANES-1:0][1:0] result_row_state;
  logic [LANES-1:0][6:0] result_row_value;
  wire [LANES-1:0][1:0] completion_state;
  wire [LANES-1:0][6:0] completion_value;
  wire [LANES-1:0][1:0] result_state;
  wire [LANES-1:0][6:0] result_value;
  wire [LANES-1:0] completion_mismatch;
  wire [LANES-1:0] completion_overrun;
  wire [LANES-1:0] result_mismatch;
  wire [LANES-1:0] result_overrun;

  assign same_row = completion_valid && result_valid && completion_row == result_row;
  assign completion_row_state = state[completion_row];
  assign completion_row_value = value[completion_row];
  assign result_row_state = state[result_row];
  assign result_row_value = value[result_row];

  // slot updates, the completion first when both meet on one row
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_
    logic [1:0] completion_old_state;
    logic [6:0] completion_old_value;
    logic [6:0] sum;
    logic [1:0] result_old_state;
    logic [6:0] result_old_value;
    logic [6:0] residue;
    logic [1:0] completion_new_state;
    logic [6:0] completion_new_value;
    logic completion_new_mismatch;
    logic completion_new_overrun;
    logic [1:0] result_new_state;
    logic [6:0] result_new_value;
    logic result_new_mismatch;
    logic result_new_overrun;

    assign completion_old_state = completion_row_state[lane];
    assign completion_old_value = completion_row_value[lane];
    assign sum = completion_sum[RES_BITS * lane +: RES_BITS];

    always_comb begin
      completion_new_state = completion_old_state;
      completion_new_value = completion_old_value;
      completion_new_mismatch = 1'b0;
      completion_new_overrun = 1'b0;
      if (completion_valid) begin
        case (completion_old_state)
          EMPTY: begin
            completion_new_state = completion_void ? VOID : SUM;
            completion_new_value = sum;
          end
          SUM, VOID: begin
            completion_new_state = completion_void ? VOID : SUM;
            completion_new_value = sum;
            completion_new_overrun = 1'b1;
          end
          default: begin
            completion_new_state = EMPTY;
            completion_new_mismatch = !completion_void && !residue_equal(sum, completion_old_value);
          end
        endcase
      end
    end

    assign result_old_state = same_row ? completion_new_state : result_row_state[lane];
    assign result_old_value = same_row ? completion_new_value : result_row_value[lane];
    assign residue = result_residue[RES_BITS * lane +: RES_BITS];

    always_comb begin
      result_new_state = result_old_state;
      result_new_value = result_old_value;
      result_new_mismatch = 1'b0;
      result_new_overrun = 1'b0;
      if (result_valid) begin
        case (result_old_state)
          EMPTY: begin
            result_new_state = RESULT;
            result_new_value = residue;
          end
          SUM: begin
            result_new_state = EMPTY;
            result_new_mismatch = !residue_equal(residue, result_old_value);
          end
          VOID: begin
            result_new_state = EMPTY;
          end
          default: begin
            result_new_state = RESULT;
            result_new_value = residue;
            result_new_overrun = 1'b1;
          end
        endcase
      end
    end

    assign completion_state[lane] = completion_new_state;
    assign completion_value[lane] = completion_new_value;
    assign completion_mismatch[lane] = completion_new_mismatch;
    assign completion_overrun[lane] = completion_new_overrun;
    assign result_state[lane] = result_new_state;
    assign result_value[lane] = result_new_value;
    assign result_mismatch[lane] = result_new_mismatch;
    assign result_overrun[lane] = result_new_overrun;
  end

  // slot rows, gated by row
  for (genvar row = 0; row < ROWS; row++) begin : row_
    logic completion_hit;
    logic result_hit;
    logic row_enable;
    logic row_clk;
    logic [LANES-1:0][1:0] stored_state;
    logic [LANES-1:0][6:0] stored_value;

    assign completion_hit = completion_valid && completion_row == row;
    assign result_hit = result_valid && result_row == row;
    assign row_enable = rst || completion_hit || result_hit;

    rcu_icg u_gate (
      .clk(clk),
      .enable(row_enable),
      .test_enable(test_enable),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      if (rst) begin
        stored_state <= {LANES{EMPTY}};
      end else if (result_hit) begin
        stored_state <= result_state;
      end else begin
        stored_state <= completion_state;
      end
    end

    always_ff @(posedge row_clk) begin
      if (result_hit) begin
        stored_value <= result_value;
      end else begin
        stored_value <= completion_value;
      end
    end

    assign state[row] = stored_state;
    assign value[row] = stored_value;
  end

  // events, with the row cleared when there is nothing to report
  logic completion_event;
  logic result_event;

  assign completion_event = |{completion_mismatch, completion_overrun};
  assign result_event = |{result_mismatch, result_overrun};

  always_ff @(posedge clk) begin
    if (rst) begin
      cev_valid <= 1'b0;
      cev_row <= '0;
      cev_mismatch <= '0;
      cev_overrun <= '0;
      rev_valid <= 1'b0;
      rev_row <= '0;
      rev_mismatch <= '0;
      rev_overrun <= '0;
    end else begin
      cev_valid <= completion_event;
      cev_row <= completion_event ? completion_row : '0;
      cev_mismatch <= completion_mismatch;
      cev_overrun <= completion_overrun;
      rev_valid <= result_event;
      rev_row <= result_event ? result_row : '0;
      rev_mismatch <= result_mismatch;
      rev_overrun <= result_overrun;
    end
  end

endmodule
