module rcu_result_fold
  import rcu_pkg::*;
(
  input  logic                                clk,
  input  logic                                core_rst,
  input  logic                                armed,

  input  logic                                res_valid,
  input  logic [RESULT_WORDS*RESULT_BITS-1:0] res_data,

  output logic [TILES-1:0]                    tile_res_valid,
  output logic [4:0]                          tile_res_row,
  output logic [TILES*LANES*RES_BITS-1:0]     tile_res_data
);

  localparam int TILE_RES_BITS = LANES * RES_BITS;

  // port register
  logic                                port_valid;
  logic [RESULT_WORDS*RESULT_BITS-1:0] port_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= res_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (res_valid) begin
      port_data <= res_data;
    end
  end

  // folds
  logic [RESULT_WORDS*RES_BITS-1:0] residues;

  for (genvar w = 0; w < RESULT_WORDS; w++) begin : g_fold
    rcu_word_fold u_fold (
      .clk     (clk),
      .word    (port_data[w*RESULT_BITS +: RESULT_BITS]),
      .residue (residues[w*RES_BITS +: RES_BITS])
    );
  end

  // beat count and valids beside the fold
  logic [6:0] beat_count;
  logic       stage1_valid;
  logic [6:0] stage1_beat;
  logic       stage2_valid;
  logic [6:0] stage2_beat;

  always_ff @(posedge clk) begin
    if (core_rst || !armed) begin
      beat_count <= '0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (port_valid) begin
        beat_count <= beat_count + 7'd1;
      end
      stage1_valid <= port_valid;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_beat <= beat_count;
    stage2_beat <= stage1_beat;
  end

  // broadcast to the owning tile pair
  logic [TILES-1:0] target;

  for (genvar t = 0; t < TILES; t++) begin : g_target
    assign target[t] = stage2_valid && (stage2_beat[1:0] == 2'(t / 2));
  end

  always_ff @(posedge clk) begin
    if (core_rst || !armed) begin
      tile_res_valid <= '0;
    end else begin
      tile_res_valid <= target;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      tile_res_row <= stage2_beat[6:2];
    end
  end

  // even tiles take words 0 to 3, odd tiles words 4 to 7
  for (genvar t = 0; t < TILES; t++) begin : g_data
    always_ff @(posedge clk) begin
      if (target[t]) begin
        tile_res_data[t*TILE_RES_BITS +: TILE_RES_BITS] <= residues[(t % 2)*TILE_RES_BITS +: TILE_RES_BITS];
      end
    end
  end

endmodule
