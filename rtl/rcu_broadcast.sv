module rcu_broadcast
  import rcu_pkg::*;
(
  input  logic                         clk,
  input  logic                         clear,
  input  logic                         hold,
  input  logic                         scan_en,

  // a read path
  input  logic                         a_valid,
  input  logic [WORD_BITS-1:0]         a_word,
  input  logic [4:0]                   a_row,
  input  logic                         a_clear,
  input  logic                         a_complete,
  input  logic                         a_void,
  input  logic                         a_select,
  output logic                         parity_error,

  // b read path
  input  logic                         b_valid,
  input  logic [WORD_BITS-1:0]         b_word,
  input  logic [4:0]                   b_column,
  input  logic                         b_select,

  // tiles
  output logic                         tile_step_valid,
  output logic [4:0]                   tile_step_row,
  output logic                         tile_step_clear,
  output logic                         tile_step_complete,
  output logic                         tile_step_void,
  output logic [RES_BITS*TERMS-1:0]    tile_step_a,
  output logic [TILES-1:0]             tile_bload_valid,
  output logic [1:0]                   tile_bload_lane,
  output logic [STORED_BITS*TERMS-1:0] tile_bload_data
);

  localparam int HALF_BITS = STORED_BITS * TERMS;

  // the k group's low bit picks the half of the word when TERMS is 4
  logic [HALF_BITS-1:0] a_terms;
  logic [HALF_BITS-1:0] b_terms;

  generate
    if (TERMS < WORD_TERMS) begin : g_half
      assign a_terms = a_select ? a_word[WORD_BITS-1:HALF_BITS] : a_word[HALF_BITS-1:0];
      assign b_terms = b_select ? b_word[WORD_BITS-1:HALF_BITS] : b_word[HALF_BITS-1:0];
    end else begin : g_whole
      assign a_terms = a_word;
      assign b_terms = b_word;
    end
  endgenerate

  // a residues lose their parity here
  logic [TERMS-1:0]          a_parity_bad;
  logic [RES_BITS*TERMS-1:0] a_residues;

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    assign a_parity_bad[k] = ^a_terms[STORED_BITS*k+STORED_BITS-1:STORED_BITS*k];
    assign a_residues[RES_BITS*k+RES_BITS-1:RES_BITS*k] = a_terms[STORED_BITS*k+RES_BITS-1:STORED_BITS*k];
  end

  assign parity_error = a_valid && !hold && !clear && (a_parity_bad != '0);

  // word registers, frozen by the hold
  logic control_clk;
  logic a_data_clk;
  logic b_data_clk;

  rcu_icg u_control_gate (
    .clk         (clk),
    .enable      (!hold || clear),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  rcu_icg u_a_data_gate (
    .clk         (clk),
    .enable      (!hold && a_valid),
    .test_enable (scan_en),
    .gated_clk   (a_data_clk)
  );

  rcu_icg u_b_data_gate (
    .clk         (clk),
    .enable      (!hold && b_valid),
    .test_enable (scan_en),
    .gated_clk   (b_data_clk)
  );

  always_ff @(posedge control_clk) begin
    if (clear) begin
      tile_step_valid <= 1'b0;
      tile_bload_valid <= '0;
    end else begin
      tile_step_valid <= a_valid;
      for (int t = 0; t < TILES; t++) begin
        tile_bload_valid[t] <= b_valid && (b_column[4:2] == 3'(t));
      end
    end
  end

  always_ff @(posedge a_data_clk) begin
    tile_step_row <= a_row;
    tile_step_clear <= a_clear;
    tile_step_complete <= a_complete;
    tile_step_void <= a_void;
    tile_step_a <= a_residues;
  end

  always_ff @(posedge b_data_clk) begin
    tile_bload_lane <= b_column[1:0];
    tile_bload_data <= b_terms;
  end

endmodule
