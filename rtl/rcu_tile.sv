module rcu_tile
  import rcu_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic hold,
  input  logic scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out,
  input  logic step_valid,
  input  logic [4:0] step_row,
  input  logic step_clear,
  input  logic step_complete,
  input  logic step_void,
  input  logic [RES_BITS*TERMS-1:0] step_a,
  input  logic bload_valid,
  input  logic [1:0] bload_lane,
  input  logic [STORED_BITS*TERMS-1:0] bload_data,
  input  logic res_valid,
  input  logic [4:0] res_row,
  input  logic [LANES*RES_BITS-1:0] res_data,
  output logic cev_valid,
  output logic [4:0] cev_row,
  output logic [LANES-1:0] cev_mismatch,
  output logic [LANES-1:0] cev_overrun,
  output logic rev_valid,
  output logic [4:0] rev_row,
  output logic [LANES-1:0] rev_mismatch,
  output logic [LANES-1:0] rev_overrun,
  output logic parity_error
);

  // chains are stitched by the flow
  assign scan_out = '0;

  logic control_clk;
  logic stage1_clk;
  logic completion_clk;

  logic input_valid;
  logic input_swap;
  logic [4:0] input_row;
  logic input_clear;
  logic input_complete;
  logic input_void;
  logic [RES_BITS*TERMS-1:0] input_a;
  logic input_bload_valid;
  logic [1:0] input_bload_lane;
  logic [STORED_BITS*TERMS-1:0] input_bload_data;

  logic stage1_valid;
  logic [4:0] stage1_row;
  logic stage1_complete;
  logic stage1_void;

  logic completion_valid;
  logic [4:0] completion_row;
  logic completion_void;
  logic [LANES*RES_BITS-1:0] completion_sum;

  logic result_valid;
  logic [4:0] result_row;
  logic [LANES*RES_BITS-1:0] result_residue;

  logic [LANES-1:0][RES_BITS*TERMS-1:0] b_residues;
  logic [LANES-1:0] b_parity_fail;
  logic [LANES*RES_BITS-1:0] accumulator_read;
  logic [LANES*RES_BITS-1:0] accumulator_start;
  wire [LANES*RES_BITS-1:0] lane_sum;

  // clock gates of the frozen pipeline
  rcu_icg u_gate_control (
    .clk(clk),
    .enable(!hold || rst),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  rcu_icg u_gate_stage1 (
    .clk(clk),
    .enable(!hold && input_valid),
    .test_enable(scan_en),
    .gated_clk(stage1_clk)
  );

  rcu_icg u_gate_completion (
    .clk(clk),
    .enable(!hold && stage1_valid && stage1_complete),
    .test_enable(scan_en),
    .gated_clk(completion_clk)
  );

  // input register
  always_ff @(posedge control_clk) begin
    if (rst) begin
      input_valid <= 1'b0;
      input_swap <= 1'b0;
      input_bload_valid <= 1'b0;
    end else begin
      input_valid <= step_valid;
      input_swap <= step_valid && step_row == '0;
      input_bload_valid <= bload_valid;
    end
  end

  always_ff @(posedge control_clk) begin
    input_row <= step_row;
    input_clear <= step_clear;
    input_complete <= step_complete;
    input_void <= step_void;
    input_a <= step_a;
    input_bload_lane <= bload_lane;
    input_bload_data <= bload_data;
  end

  // b registers
  rcu_b_registers u_b_registers (
    .clk(clk),
    .test_enable(scan_en),
    .hold(hold),
    .swap(input_swap),
    .load_valid(input_bload_valid),
    .load_lane(input_bload_lane),
    .load_data(input_bload_data),
    .residues(b_residues),
    .parity_fail(b_parity_fail)
  );

  // void steps skip the check, because their group may never have been loaded
  always_ff @(posedge clk) begin
    if (rst) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= !hold && input_valid && !input_void && |b_parity_fail;
    end
  end

  // accumulators, with no bypass because a row comes back to stage 1 only 32 steps after its write
  rcu_accumulators u_accumulators (
    .clk(clk),
    .test_enable(scan_en),
    .write(stage1_valid && !hold),
    .write_row(stage1_row),
    .write_data(lane_sum),
    .read_row(input_row),
    .read_data(accumulator_read)
  );

  assign accumulator_start = input_clear ? '0 : accumulator_read;

  // lanes
  always_ff @(posedge control_clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= input_valid;
    end
  end

  always_ff @(posedge stage1_clk) begin
    stage1_row <= input_row;
    stage1_complete <= input_complete;
    stage1_void <= input_void;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_
    rcu_lane u_lane (
      .clk(stage1_clk),
      .a(input_a),
      .b(b_residues[lane]),
      .accumulator(accumulator_start[RES_BITS * lane +: RES_BITS]),
      .sum(lane_sum[RES_BITS * lane +: RES_BITS])
    );
  end

  // completion register
  always_ff @(posedge control_clk) begin
    if (rst) begin
      completion_valid <= 1'b0;
    end else begin
      completion_valid <= stage1_valid && stage1_complete;
    end
  end

  always_ff @(posedge completion_clk) begin
    completion_row <= stage1_row;
    completion_void <= stage1_void;
    completion_sum <= lane_sum;
  end

  // result input register
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_row <= res_row;
    result_residue <= res_data;
  end

  // compare store, which takes a held completion only once the hold ends
  rcu_compare_store u_compare_store (
    .clk(clk),
    .rst(rst),
    .test_enable(scan_en),
    .completion_valid(completion_valid && !hold),
    .completion_row(completion_row),
    .completion_void(completion_void),
    .completion_sum(completion_sum),
    .result_valid(result_valid),
    .result_row(result_row),
    .result_residue(result_residue),
    .cev_valid(cev_valid),
    .cev_row(cev_row),
    .cev_mismatch(cev_mismatch),
    .cev_overrun(cev_overrun),
    .rev_valid(rev_valid),
    .rev_row(rev_row),
    .rev_mismatch(rev_mismatch),
    .rev_overrun(rev_overrun)
  );

endmodule
