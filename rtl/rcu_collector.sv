module rcu_collector
  import rcu_pkg::*;
(
  input  logic                     clk,
  input  logic                     core_rst,

  input  logic [TILES-1:0]         cev_valid,
  input  logic [TILES*5-1:0]       cev_row,
  input  logic [TILES*LANES-1:0]   cev_mismatch,
  input  logic [TILES*LANES-1:0]   cev_overrun,
  input  logic [TILES-1:0]         rev_valid,
  input  logic [TILES*5-1:0]       rev_row,
  input  logic [TILES*LANES-1:0]   rev_mismatch,
  input  logic [TILES*LANES-1:0]   rev_overrun,
  input  logic [TILES-1:0]         parity_error,
  input  logic [8:0]               error_cause,
  input  logic [4:0]               error_row,

  output logic                     mis_valid,
  output logic [4:0]               mis_row,
  output logic [COLUMNS-1:0]       mis_cols,
  output logic                     mis_error,

  input  logic                     log_pop,
  output logic [4:0]               log_count,
  output logic [4:0]               log_head_row,
  output logic [COLUMNS-1:0]       log_head_cols,
  output logic                     log_head_error,

  output logic                     mismatch_event,
  output logic                     overrun_seen,
  output logic                     parity_seen,
  output logic                     overflow_seen
);

  localparam int DEPTH = 8;
  localparam int CANDIDATES = 3;

  typedef struct packed {
    logic [4:0]         row;
    logic [COLUMNS-1:0] cols;
    logic               error;
  } event_t;

  // rows of the tiles that report, all on one row for each side
  // A tile raises its valid only with a mask bit set, and its masks are clear without it.
  logic [4:0] completion_row;
  logic [4:0] result_row;

  always_comb begin
    completion_row = '0;
    result_row = '0;
    for (int t = 0; t < TILES; t++) begin
      if (cev_valid[t]) begin
        completion_row = completion_row | cev_row[t*5 +: 5];
      end
      if (rev_valid[t]) begin
        result_row = result_row | rev_row[t*5 +: 5];
      end
    end
  end

  // events of this cycle
  logic   completion_present;
  logic   result_present;
  logic   merge;
  event_t completion_event;
  event_t result_event;

  assign completion_present = cev_valid != '0;
  assign result_present = rev_valid != '0;
  assign merge = completion_present && result_present && (completion_row == result_row);

  always_comb begin
    completion_event.row = completion_row;
    completion_event.cols = cev_mismatch | cev_overrun;
    completion_event.error = cev_overrun != '0;
    if (merge) begin
      completion_event.cols = completion_event.cols | rev_mismatch | rev_overrun;
      completion_event.error = completion_event.error || (rev_overrun != '0);
    end
  end

  assign result_event.row = result_row;
  assign result_event.cols = rev_mismatch | rev_overrun;
  assign result_event.error = rev_overrun != '0;

  // the causes of one cycle share one event, with the step's row if a step cause is among them
  logic   error_present;
  logic   step_cause;
  event_t error_event;

  assign error_present = (error_cause != '0) || (parity_error != '0);
  assign step_cause = error_cause[2] || error_cause[3] || error_cause[6];
  assign error_event.row = step_cause ? error_row : 5'd0;
  assign error_event.cols = '0;
  assign error_event.error = 1'b1;

  // collector register
  logic [CANDIDATES-1:0] staged_valid;
  event_t                candidate [CANDIDATES];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      staged_valid <= '0;
    end else begin
      staged_valid <= {error_present, result_present && !merge, completion_present};
    end
  end

  // candidates in queue order: completion side, result side, error
  always_ff @(posedge clk) begin
    candidate[0] <= completion_event;
    candidate[1] <= result_event;
    candidate[2] <= error_event;
  end

  // queue behind the collector register
  // Staged events are admitted only while the queue and they together hold at most eight,
  // so that events are dropped exactly as by one queue of eight filled on arrival.
  event_t     entry [DEPTH];
  logic [2:0] head;
  logic [3:0] count;
  logic       queue_empty;
  logic [2:0] base;
  logic [8:0] free;

  assign queue_empty = count == 4'd0;
  assign base = head + count[2:0] - 3'(queue_empty);

  for (genvar j = 0; j <= DEPTH; j++) begin : g_free
    assign free[j] = (count + 4'(j)) < 4'(DEPTH);
  end

  // place of each staged event among those admitted, one-hot, saturating at eight
  logic [DEPTH:0]        position [CANDIDATES+1];
  logic [CANDIDATES-1:0] taken;

  always_comb begin
    position[0] = (DEPTH + 1)'(1);
    for (int k = 0; k < CANDIDATES; k++) begin
      position[k+1] = position[k];
      if (staged_valid[k]) begin
        position[k+1] = {position[k][DEPTH-1:0], 1'b0} | {position[k][DEPTH], {DEPTH{1'b0}}};
      end
      taken[k] = staged_valid[k] && ((position[k] & free) != '0);
    end
  end

  logic [3:0] staged_count;
  logic [3:0] taken_count;
  logic [3:0] space;
  logic       popped;

  always_comb begin
    staged_count = '0;
    for (int j = 0; j <= DEPTH; j++) begin
      if (position[CANDIDATES][j]) begin
        staged_count = 4'(j);
      end
    end
  end

  assign space = 4'(DEPTH) - count;
  assign taken_count = (staged_count < space) ? staged_count : space;
  assign popped = !queue_empty || (staged_valid != '0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head <= '0;
      count <= '0;
    end else begin
      if (!queue_empty) begin
        head <= head + 3'd1;
      end
      count <= count + taken_count - 4'(popped);
    end
  end

  // with the queue empty the first staged event goes straight to the port
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [2:0]            relative;
    logic [CANDIDATES-1:0] hit;
    event_t                written;

    assign relative = 3'(i) - base;

    always_comb begin
      written = '0;
      for (int k = 0; k < CANDIDATES; k++) begin
        hit[k] = taken[k] && position[k][{1'b0, relative}] && !(queue_empty && position[k][0]);
        written = written | (candidate[k] & {$bits(event_t){hit[k]}});
      end
    end

    always_ff @(posedge clk) begin
      if (hit != '0) begin
        entry[i] <= written;
      end
    end
  end

  // mismatch port
  event_t head_event;

  always_comb begin
    head_event = entry[head];
    if (queue_empty) begin
      for (int k = CANDIDATES - 1; k >= 0; k--) begin
        if (staged_valid[k]) begin
          head_event = candidate[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || !popped) begin
      mis_valid <= 1'b0;
      mis_row <= '0;
      mis_cols <= '0;
      mis_error <= 1'b0;
    end else begin
      mis_valid <= 1'b1;
      mis_row <= head_event.row;
      mis_cols <= head_event.cols;
      mis_error <= head_event.error;
    end
  end

  // error flags for the register file
  logic queue_overflow;
  logic queue_dropped;
  logic log_overflow;

  assign queue_overflow = staged_valid != taken;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      overrun_seen <= 1'b0;
      parity_seen <= 1'b0;
      queue_dropped <= 1'b0;
    end else begin
      overrun_seen <= (cev_overrun | rev_overrun) != '0;
      parity_seen <= parity_error != '0;
      queue_dropped <= queue_overflow;
    end
  end

  assign mismatch_event = popped && !head_event.error;
  assign overflow_seen = queue_dropped || log_overflow;

  // log
  rcu_mismatch_log u_log (
    .clk        (clk),
    .core_rst   (core_rst),
    .push       (popped),
    .push_row   (head_event.row),
    .push_cols  (head_event.cols),
    .push_error (head_event.error),
    .pop        (log_pop),
    .count      (log_count),
    .head_row   (log_head_row),
    .head_cols  (log_head_cols),
    .head_error (log_head_error),
    .overflow   (log_overflow)
  );

endmodule
