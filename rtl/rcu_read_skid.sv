module rcu_read_skid
  import rcu_pkg::*;
#(
  parameter int TAG_BITS = 8
) (
  input  logic                 clk,
  input  logic                 clear,
  input  logic                 hold,

  // address stage
  input  logic                 issue_valid,
  input  logic [1:0]           issue_macro,
  input  logic [TAG_BITS-1:0]  issue_tag,
  output logic                 read_enable,

  // macro output
  output logic [1:0]           read_macro,
  input  logic [WORD_BITS-1:0] read_data,

  // word of the read stage, taken by the word register at every edge without hold
  output logic                 out_valid,
  output logic [WORD_BITS-1:0] out_data,
  output logic [TAG_BITS-1:0]  out_tag
);

  localparam int ENTRY_BITS = WORD_BITS + TAG_BITS;

  // The macro output changes at every edge, so a hold moves the read stage
  // word into the stage entry. The frozen address is read once, at the first
  // held edge, into the address entry, and becomes the read stage at release.
  logic stage_on_macro;
  logic stage_in_skid;
  logic address_on_macro;
  logic address_in_skid;
  logic address_read;

  logic [TAG_BITS-1:0]   read_tag;
  logic [ENTRY_BITS-1:0] stage_entry;
  logic [ENTRY_BITS-1:0] address_entry;
  logic [ENTRY_BITS-1:0] macro_entry;

  assign address_read = address_on_macro || address_in_skid;
  assign read_enable = issue_valid && !address_read && !clear;
  assign macro_entry = {read_data, read_tag};

  assign out_valid = stage_on_macro || stage_in_skid;
  assign {out_data, out_tag} = stage_on_macro ? macro_entry : stage_entry;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_macro <= issue_macro;
      read_tag <= issue_tag;
    end
  end

  // read stage word
  always_ff @(posedge clk) begin
    if (clear) begin
      stage_on_macro <= 1'b0;
      stage_in_skid <= 1'b0;
    end else if (hold) begin
      stage_on_macro <= 1'b0;
      stage_in_skid <= stage_on_macro || stage_in_skid;
    end else begin
      stage_on_macro <= read_enable;
      stage_in_skid <= address_read;
    end
  end

  always_ff @(posedge clk) begin
    if (hold && stage_on_macro) begin
      stage_entry <= macro_entry;
    end else if (!hold && address_on_macro) begin
      stage_entry <= macro_entry;
    end else if (!hold && address_in_skid) begin
      stage_entry <= address_entry;
    end
  end

  // word of the frozen address
  always_ff @(posedge clk) begin
    if (clear || !hold) begin
      address_on_macro <= 1'b0;
      address_in_skid <= 1'b0;
    end else begin
      address_on_macro <= read_enable;
      address_in_skid <= address_on_macro || address_in_skid;
    end
  end

  always_ff @(posedge clk) begin
    if (hold && address_on_macro) begin
      address_entry <= macro_entry;
    end
  end

endmodule
