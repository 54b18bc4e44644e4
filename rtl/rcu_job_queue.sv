module rcu_job_queue
  import rcu_pkg::*;
(
  input  logic        clk,
  input  logic        core_rst,
  input  logic        arm_pulse,

  // push port
  input  logic        push,
  input  logic        push_format,
  input  logic [7:0]  push_panels,
  input  logic [15:0] push_blocks,
  output logic        full,
  output logic [2:0]  count,

  // a tap read port
  output logic        a_valid,
  output logic        a_format,
  output logic [7:0]  a_panels,
  output logic [15:0] a_blocks,
  input  logic        a_take,

  // b tap read port
  output logic        b_valid,
  output logic        b_format,
  output logic [7:0]  b_panels,
  output logic [15:0] b_blocks,
  input  logic        b_take
);

  localparam int ENTRIES = 4;

  logic        entry_format [ENTRIES];
  logic [7:0]  entry_panels [ENTRIES];
  logic [15:0] entry_blocks [ENTRIES];

  // pointers carry one wrap bit
  logic [2:0] write_pointer;
  logic [2:0] a_pointer;
  logic [2:0] b_pointer;
  logic [2:0] a_pending;
  logic [2:0] b_pending;

  assign a_pending = write_pointer - a_pointer;
  assign b_pending = write_pointer - b_pointer;

  // an entry is held until both taps have taken it
  assign count = (a_pending > b_pending) ? a_pending : b_pending;
  assign full = (count == 3'd4);

  assign a_valid = (a_pending != 3'd0);
  assign a_format = entry_format[a_pointer[1:0]];
  assign a_panels = entry_panels[a_pointer[1:0]];
  assign a_blocks = entry_blocks[a_pointer[1:0]];

  assign b_valid = (b_pending != 3'd0);
  assign b_format = entry_format[b_pointer[1:0]];
  assign b_panels = entry_panels[b_pointer[1:0]];
  assign b_blocks = entry_blocks[b_pointer[1:0]];

  // The register file pushes only into a queue that is not full, and a tap
  // takes only an entry that it sees, so neither is checked again here.
  always_ff @(posedge clk) begin
    if (core_rst || arm_pulse) begin
      write_pointer <= 3'd0;
      a_pointer <= 3'd0;
      b_pointer <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (a_take) begin
        a_pointer <= a_pointer + 3'd1;
      end
      if (b_take) begin
        b_pointer <= b_pointer + 3'd1;
      end
    end
  end

  // entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_format[write_pointer[1:0]] <= push_format;
      entry_panels[write_pointer[1:0]] <= push_panels;
      entry_blocks[write_pointer[1:0]] <= push_blocks;
    end
  end

endmodule
