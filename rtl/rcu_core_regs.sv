module rcu_core_regs
  import rcu_pkg::*;
(
  input  logic               clk,
  input  logic               core_rst,

  // from the APB side, held while request is high
  input  logic               request,
  input  logic [3:0]         request_index,
  input  logic               request_write,
  input  logic [31:0]        request_wdata,
  output logic               acknowledge,
  output logic [31:0]        response_rdata,
  output logic               response_error,
  output logic               irq_source,

  // arming and job queue
  output logic               armed,
  output logic               arm_pulse,
  output logic               job_push,
  output logic               job_format,
  output logic [7:0]         job_panels,
  output logic [15:0]        job_blocks,
  input  logic               job_full,
  input  logic [2:0]         job_count,

  // events
  input  logic [8:0]         error_cause,
  input  logic               step_checked,
  input  logic               mismatch_event,
  input  logic               overrun_seen,
  input  logic               parity_seen,
  input  logic               overflow_seen,

  // mismatch log
  input  logic [4:0]         log_count,
  input  logic [4:0]         log_head_row,
  input  logic [COLUMNS-1:0] log_head_cols,
  input  logic               log_head_error,
  output logic               log_pop
);

  localparam logic [3:0] CTRL = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] ERROR = 4'd3;
  localparam logic [3:0] JOB = 4'd4;
  localparam logic [3:0] STEPS = 4'd5;
  localparam logic [3:0] MISMATCHES = 4'd6;
  localparam logic [3:0] LOG_ROW = 4'd7;
  localparam logic [3:0] LOG_COLS = 4'd8;
  localparam logic [3:0] LOG_POP = 4'd9;

  // request crossing
  logic request_sync;
  logic request_seen_low;
  logic accept;
  logic command_valid;
  logic [3:0] command_index;
  logic command_write;
  logic [31:0] command_wdata;

  rcu_sync #(
    .WIDTH(1)
  ) u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // a request left high across a core reset is served only after it has been seen low
  assign accept = request_sync && request_seen_low && !acknowledge && !command_valid;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      request_seen_low <= 1'b0;
      command_valid <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (!request_sync) begin
        request_seen_low <= 1'b1;
      end
      command_valid <= accept;
      if (command_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      command_index <= request_index;
      command_write <= request_write;
      command_wdata <= request_wdata;
    end
  end

  // decode
  logic write_ctrl;
  logic write_error;
  logic write_job;
  logic write_pop;
  logic job_empty;
  logic job_rejected;
  logic arm_request;
  logic disarm_request;
  logic disarm_cause;

  assign write_ctrl = command_valid && command_write && (command_index == CTRL);
  assign write_error = command_valid && command_write && (command_index == ERROR);
  assign write_job = command_valid && command_write && (command_index == JOB);
  assign write_pop = command_valid && command_write && (command_index == LOG_POP);
  assign arm_request = write_ctrl && command_wdata[0] && !armed;
  assign disarm_request = write_ctrl && !command_wdata[0];
  assign disarm_cause = error_cause[3:0] != '0;

  // a job with no panels or no blocks is refused like one for a full queue
  assign job_empty = (command_wdata[15:8] == 8'd0) || (command_wdata[31:16] == 16'd0);
  assign job_rejected = job_full || job_empty;

  // arming
  always_ff @(posedge clk) begin
    if (core_rst) begin
      armed <= 1'b0;
      arm_pulse <= 1'b0;
    end else begin
      arm_pulse <= arm_request;
      if (arm_request) begin
        armed <= 1'b1;
      end else if (disarm_request || disarm_cause) begin
        armed <= 1'b0;
      end
    end
  end

  // job queue entry
  always_ff @(posedge clk) begin
    if (core_rst) begin
      job_push <= 1'b0;
    end else begin
      job_push <= write_job && !job_rejected;
    end
  end

  always_ff @(posedge clk) begin
    if (write_job) begin
      job_format <= command_wdata[0];
      job_panels <= command_wdata[15:8];
      job_blocks <= command_wdata[31:16];
    end
  end

  // log pop
  always_ff @(posedge clk) begin
    if (core_rst) begin
      log_pop <= 1'b0;
    end else begin
      log_pop <= write_pop;
    end
  end

  // sticky error causes, a new error wins over its clear
  localparam logic [9:0] ERROR_RESERVED = 10'b00_0001_0000;

  logic [9:0] error_bits;
  logic [9:0] error_set;
  logic [9:0] error_clear;

  assign error_set = {overflow_seen, error_cause[8] || parity_seen, error_cause[7] || overrun_seen, error_cause[6:0]};
  assign error_clear = write_error ? command_wdata[9:0] : '0;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      error_bits <= '0;
    end else begin
      error_bits <= ((error_bits & ~error_clear) | error_set) & ~ERROR_RESERVED;
    end
  end

  // counters, saturating and cleared at arming
  logic [31:0] steps;
  logic [31:0] mismatches;

  always_ff @(posedge clk) begin
    if (core_rst || arm_request) begin
      steps <= '0;
      mismatches <= '0;
    end else begin
      if (step_checked && (steps != '1)) begin
        steps <= steps + 32'd1;
      end
      if (mismatch_event && (mismatches != '1)) begin
        mismatches <= mismatches + 32'd1;
      end
    end
  end

  // read data, held for the APB side until the next request
  logic        log_valid;
  logic [31:0] read_value;

  assign log_valid = log_count != 5'd0;

  always_comb begin
    case (command_index)
      CTRL:       read_value = {31'd0, armed};
      STATUS:     read_value = {23'd0, log_count, job_count, armed};
      ERROR:      read_value = {22'd0, error_bits};
      STEPS:      read_value = steps;
      MISMATCHES: read_value = mismatches;
      LOG_ROW:    read_value = log_valid ? {1'b1, 22'd0, log_head_error, 3'd0, log_head_row} : 32'd0;
      LOG_COLS:   read_value = log_valid ? log_head_cols : 32'd0;
      default:    read_value = 32'd0;
    endcase
  end

  // The response crosses to apb_pclk on the handshake and is taken there only after the acknowledge
  // has been synchronized, so it has no reset: a core reset between the acknowledge and that capture
  // must not change it. Only command_valid loads it.
  always_ff @(posedge clk) begin
    if (command_valid) begin
      response_rdata <= command_write ? 32'd0 : read_value;
      response_error <= write_job && job_rejected;
    end
  end

  // interrupt source
  always_ff @(posedge clk) begin
    if (core_rst) begin
      irq_source <= 1'b0;
    end else begin
      irq_source <= log_valid || (error_bits != '0);
    end
  end

endmodule
