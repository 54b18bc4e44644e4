module rcu_tap_fold
  import rcu_pkg::*;
#(
  parameter bit OPERAND_B = 1'b0
) (
  input  logic                 clk,
  input  logic                 stop,

  // tap port
  input  logic                 beat_valid,
  input  logic [63:0]          beat_data,

  // job queue read port
  input  logic                 job_valid,
  input  logic                 job_format,
  input  logic [7:0]           job_panels,
  input  logic [15:0]          job_blocks,
  output logic                 job_take,

  // panel buffers and their tags
  input  logic [1:0]           buffer_free,
  output logic                 fill_start,
  output logic                 fill_buffer,
  output logic                 fill_format,
  output logic                 fill_first,
  output logic                 fill_last,

  // sram write request
  output logic                 write_valid,
  output logic                 write_buffer,
  output logic                 write_half,
  output logic [7:0]           write_address,
  output logic [WORD_BITS-1:0] write_data,
  output logic                 write_last,

  // errors
  output logic                 error_empty_queue,
  output logic                 error_refill_early
);

  // port register
  // The valid needs no clear, because stop masks the beat where it is examined,
  // so a beat in the first armed cycle is taken.
  logic        port_valid;
  logic [63:0] port_data;

  always_ff @(posedge clk) begin
    port_valid <= beat_valid;
    port_data <= beat_data;
  end

  // fill position and current job
  logic [8:0]  beat_index;
  logic        buffer;
  logic        job_active;
  logic        format;
  logic [7:0]  panels;
  logic [15:0] blocks;
  logic [7:0]  panel_index;
  logic [15:0] block_index;

  logic        beat;
  logic        first_beat;
  logic        last_beat;
  logic        beat_format;
  logic [7:0]  beat_panels;
  logic [7:0]  beat_panel_index;
  logic        accept;

  assign beat = port_valid && !stop;
  assign first_beat = (beat_index == 9'd0);
  assign last_beat = (beat_index == 9'd511);

  // a panel's first beat continues the job or takes the next entry
  assign error_empty_queue = beat && first_beat && !job_active && !job_valid;
  assign error_refill_early = beat && first_beat && !buffer_free[buffer];
  assign accept = beat && !error_empty_queue && !error_refill_early;
  assign job_take = accept && first_beat && !job_active;

  assign beat_format = job_active ? format : job_format;
  assign beat_panels = job_active ? panels : job_panels;
  assign beat_panel_index = job_active ? panel_index : 8'd0;

  // tag of the panel
  assign fill_start = accept && first_beat;
  assign fill_buffer = buffer;
  assign fill_format = beat_format;
  assign fill_first = (beat_panel_index == 8'd0);
  assign fill_last = (beat_panel_index == beat_panels - 8'd1);

  always_ff @(posedge clk) begin
    if (stop) begin
      beat_index <= 9'd0;
      buffer <= 1'b0;
      job_active <= 1'b0;
    end else if (accept) begin
      beat_index <= beat_index + 9'd1;
      if (job_take) begin
        job_active <= 1'b1;
      end
      if (last_beat) begin
        buffer <= !buffer;
        if (fill_last && (block_index == blocks - 16'd1)) begin
          job_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      format <= job_format;
      panels <= job_panels;
      blocks <= job_blocks;
    end
  end

  always_ff @(posedge clk) begin
    if (job_take) begin
      panel_index <= 8'd0;
      block_index <= 16'd0;
    end else if (accept && last_beat) begin
      if (fill_last) begin
        panel_index <= 8'd0;
        block_index <= block_index + 16'd1;
      end else begin
        panel_index <= panel_index + 8'd1;
      end
    end
  end

  // a panel half is 256 beats, rows 0 to 15 of a or words 0 to 7 of b
  logic       beat_half;
  logic [7:0] beat_address;

  generate
    if (OPERAND_B) begin : g_word_major
      logic [3:0] word;
      logic [4:0] column;
      assign word = beat_index[8:5];
      assign column = beat_index[4:0];
      assign beat_half = word[3];
      assign beat_address = {word[2:0], column};
    end else begin : g_row_major
      logic [4:0] row;
      logic [3:0] word;
      assign row = beat_index[8:4];
      assign word = beat_index[3:0];
      assign beat_half = row[4];
      assign beat_address = {row[3:0], word};
    end
  endgenerate

  // element folds
  logic [WORD_BITS-1:0] folded;

  for (genvar k = 0; k < WORD_TERMS; k++) begin : g_element
    rcu_element_fold u_fold (
      .mxfp8   (beat_format),
      .element (port_data[8*k+7:8*k]),
      .stored  (folded[STORED_BITS*k+STORED_BITS-1:STORED_BITS*k])
    );
  end

  // write request register
  always_ff @(posedge clk) begin
    if (stop) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_buffer <= buffer;
      write_half <= beat_half;
      write_address <= beat_address;
      write_data <= folded;
      write_last <= (beat_index[7:0] == 8'd255);
    end
  end

endmodule
