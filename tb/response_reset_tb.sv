`timescale 1ns / 1ps

module response_reset_tb;
  import rcu_pkg::*;

  localparam real CLK_HIGH_NS = 0.471;
  localparam real CLK_LOW_NS = 0.472;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.217;
  localparam int RESET_CYCLES = 48;
  localparam int CORE_RELEASE_EDGES = 3;
  localparam int APB_RELEASE_EDGES = 3;
  localparam int APB_WAIT_LIMIT = 100;
  localparam int ERROR_SETTLE_CYCLES = 20;
  localparam real WATCHDOG_NS = 400000.0;

  // The fall of rst_n is swept in half-nanosecond steps from just after the acknowledge to past the
  // capture at the third apb_pclk edge, about 27 ns later. No step lands on a rising edge of clk.
  localparam int TRIALS = 60;
  localparam real FIRST_OFFSET_NS = 0.25;
  localparam real OFFSET_STEP_NS = 0.5;

  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;
  localparam logic [11:0] ERROR_ADDRESS = 12'h00C;
  localparam logic [11:0] JOB_ADDRESS = 12'h010;
  localparam logic [11:0] LOG_ROW_ADDRESS = 12'h01C;

  // INT8, one panel per block, one block
  localparam logic [31:0] JOB_ENTRY = 32'h0001_0100;
  localparam logic [31:0] STEP_IN_HOLD_BIT = 32'h0000_0020;

  // ports
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   apb_pclk = 1'b0;
  logic                   apb_presetn = 1'b0;
  logic                   step_valid = 1'b0;
  logic                   step_hold = 1'b0;
  logic                   apb_psel = 1'b0;
  logic                   apb_penable = 1'b0;
  logic                   apb_pwrite = 1'b0;
  logic [11:0]            apb_paddr = '0;
  logic [31:0]            apb_pwdata = '0;
  wire                    mis_valid;
  wire  [4:0]             mis_row;
  wire  [31:0]            mis_cols;
  wire                    mis_error;
  wire  [31:0]            apb_prdata;
  wire                    apb_pready;
  wire                    apb_pslverr;
  wire                    irq;
  wire  [SCAN_CHAINS-1:0] scan_out;

  rcu_top dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .a_valid     (1'b0),
    .a_data      (64'd0),
    .a_scale     (8'd0),
    .b_valid     (1'b0),
    .b_data      (64'd0),
    .b_scale     (8'd0),
    .step_valid  (step_valid),
    .step_row    (5'd0),
    .step_first  (1'b0),
    .step_last   (1'b0),
    .step_hold   (step_hold),
    .res_valid   (1'b0),
    .res_data    (384'd0),
    .mis_valid   (mis_valid),
    .mis_row     (mis_row),
    .mis_cols    (mis_cols),
    .mis_error   (mis_error),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .irq         (irq),
    .scan_en     (1'b0),
    .scan_in     ({SCAN_CHAINS{1'b0}}),
    .scan_out    (scan_out)
  );

  // clocks
  always begin
    #(CLK_LOW_NS);
    clk = 1'b1;
    #(CLK_HIGH_NS);
    clk = 1'b0;
  end

  initial begin
    #(APB_PHASE_NS);
    forever begin
      apb_pclk = 1'b1;
      #(APB_PERIOD_NS / 2.0);
      apb_pclk = 1'b0;
      #(APB_PERIOD_NS / 2.0);
    end
  end

  // verdict
  int    failures = 0;
  int    window_hits = 0;
  int    served_hits = 0;
  int    refused_hits = 0;
  int    write_hits = 0;
  int    windows_checked = 0;
  string hit_offsets = "";
  string miss_offsets = "";

  task automatic fail(string text);
    failures++;
    $display("error: %s", text);
  endtask

  task automatic finish_run();
    if (hit_offsets.len() == 0) begin
      hit_offsets = " none";
    end
    if (miss_offsets.len() == 0) begin
      miss_offsets = " none";
    end
    $display("note: offsets in the window (ns):%s", hit_offsets);
    $display("note: offsets outside the window (ns):%s", miss_offsets);
    $display("note: %0d of %0d falls in the window, there %0d reads served, %0d reads refused and %0d refused writes, %0d responses watched",
             window_hits, TRIALS, served_hits, refused_hits, write_hits, windows_checked);
    if (window_hits == 0) begin
      fail("no fall of rst_n landed between an acknowledge and its capture");
    end else if (served_hits == 0) begin
      fail("no read was served after rst_n fell inside its window, so the capture of a held response was never tried");
    end
    if (failures == 0) begin
      $display("BENCH PASS %0d core accesses, %0d with rst_n falling between the acknowledge and the capture", TRIALS,
               window_hits);
    end else begin
      $display("BENCH FAIL %0d failure(s) in %0d core accesses", failures, TRIALS);
    end
    $finish;
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog: no verdict after %0.0f ns", WATCHDOG_NS));
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // response watch
  // The window opens at the clk edge that raises the acknowledge and closes at the apb_pclk edge
  // that takes the response or drops the request. A change at that edge itself still fails, so the
  // watch is closed one picosecond after it.
  bit          response_watched = 1'b0;
  logic [31:0] acknowledged_rdata = '0;
  logic        acknowledged_error = 1'b0;
  realtime     acknowledge_time = -1.0;
  realtime     first_sync_time = -1.0;
  realtime     capture_time = -1.0;
  realtime     fall_time = -1.0;

  always @(posedge dut.u_core_regs.acknowledge) begin
    acknowledge_time = $realtime;
    #0.001;
    acknowledged_rdata = dut.u_core_regs.response_rdata;
    acknowledged_error = dut.u_core_regs.response_error;
    response_watched = 1'b1;
    @(posedge apb_pclk);
    first_sync_time = $realtime;
  end

  always @(dut.u_core_regs.response_rdata or dut.u_core_regs.response_error) begin
    if (response_watched) begin
      fail($sformatf("response changed from %h error %b to %h error %b at %0.3f ns, %0.3f ns after its acknowledge and before the APB side took it",
                     acknowledged_rdata, acknowledged_error, dut.u_core_regs.response_rdata,
                     dut.u_core_regs.response_error, $realtime, $realtime - acknowledge_time));
    end
  end

  always @(posedge apb_pclk) begin
    #0.001;
    if (response_watched && (apb_pready === 1'b1 || dut.u_apb_regs.request === 1'b0)) begin
      response_watched = 1'b0;
      capture_time = $realtime - 0.001;
      windows_checked++;
    end
  end

  // apb master
  task automatic apb_idle_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic slave_error);
    int waits;
    @(posedge apb_pclk);
    #1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    @(posedge apb_pclk);
    #1;
    apb_penable = 1'b1;

    // sample just before each edge
    waits = 0;
    forever begin
      #(APB_PERIOD_NS - 2.0);
      if (apb_pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > APB_WAIT_LIMIT) begin
        fail($sformatf("access to %h: no pready after %0d apb_pclk cycles", address, APB_WAIT_LIMIT));
        finish_run();
      end
      @(posedge apb_pclk);
      #1;
    end
    read_data = apb_prdata;
    slave_error = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    apb_idle_bus();
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] read_data;
    logic        slave_error;
    apb_access(1'b1, address, data, read_data, slave_error);
    if (slave_error !== 1'b0 || read_data !== '0) begin
      fail($sformatf("write %h to %h: pslverr %b prdata %h, expected 0 and 0", data, address, slave_error,
                     read_data));
    end
  endtask

  // resets
  task automatic release_core_reset();
    @(posedge clk);
    #(CLK_LOW_NS / 2.0);
    rst_n = 1'b1;

    // an access served normally begins three apb_pclk cycles after the core runs
    repeat (CORE_RELEASE_EDGES) @(posedge clk);
    repeat (APB_RELEASE_EDGES + 1) @(posedge apb_pclk);
  endtask

  task automatic power_on_reset();
    repeat (RESET_CYCLES) @(posedge clk);
    fork
      release_core_reset();
      begin
        @(posedge apb_pclk);
        #1;
        apb_presetn = 1'b1;
        repeat (APB_RELEASE_EDGES + 1) @(posedge apb_pclk);
      end
    join
  endtask

  // one step in a held cycle raises STEP_IN_HOLD, which sets ERROR and logs one error event
  task automatic raise_step_in_hold();
    @(posedge clk);
    #(CLK_LOW_NS / 2.0);
    step_valid = 1'b1;
    step_hold = 1'b1;
    @(posedge clk);
    #(CLK_LOW_NS / 2.0);
    step_valid = 1'b0;
    step_hold = 1'b0;
    repeat (ERROR_SETTLE_CYCLES) @(posedge clk);
  endtask

  real fall_delay_ns = 0.0;

  // one core access with rst_n falling a fixed time after its acknowledge
  task automatic run_trial(int trial);
    real         offset_ns;
    int          jobs;
    string       name;
    logic        write;
    logic [11:0] address;
    logic [31:0] expected;
    logic        expected_error;
    logic [31:0] read_data;
    logic        slave_error;
    bit          in_window;
    string       timing;
    string       place;

    offset_ns = FIRST_OFFSET_NS + real'(trial) * OFFSET_STEP_NS;
    jobs = 1 + (trial / 5) % 4;
    write = 1'b0;
    expected_error = 1'b0;
    case (trial % 5)
      0: begin
        name = "CTRL read";
        address = CTRL_ADDRESS;
        expected = 32'h1;
      end
      1: begin
        name = "STATUS read";
        address = STATUS_ADDRESS;
        expected = 32'h1 | (32'(jobs) << 1) | (32'h1 << 4);
      end
      2: begin
        name = "ERROR read";
        address = ERROR_ADDRESS;
        expected = STEP_IN_HOLD_BIT;
      end
      3: begin
        name = "LOG_ROW read";
        address = LOG_ROW_ADDRESS;
        expected = 32'h8000_0100;
      end
      default: begin
        name = "JOB write to a full queue";
        write = 1'b1;
        address = JOB_ADDRESS;
        expected = '0;
        expected_error = 1'b1;
        jobs = 4;
      end
    endcase

    // arm, queue jobs and log one error
    apb_write(CTRL_ADDRESS, 32'h1);
    for (int j = 0; j < jobs; j++) begin
      apb_write(JOB_ADDRESS, JOB_ENTRY);
    end
    raise_step_in_hold();

    // access with the fall scheduled from its acknowledge
    wait (dut.u_core_regs.acknowledge === 1'b0 && response_watched == 1'b0);
    fall_time = -1.0;
    fall_delay_ns = offset_ns;
    fork
      begin
        @(posedge dut.u_core_regs.acknowledge);
        #(fall_delay_ns);
        rst_n = 1'b0;
        fall_time = $realtime;
      end
    join_none
    apb_access(write, address, JOB_ENTRY, read_data, slave_error);
    wait (fall_time >= 0.0);

    // outcome
    in_window = fall_time > acknowledge_time && fall_time <= capture_time;
    if (fall_time < first_sync_time) begin
      timing = $sformatf("%0.3f ns before", first_sync_time - fall_time);
    end else begin
      timing = $sformatf("%0.3f ns after", fall_time - first_sync_time);
    end
    place = "outside the window";
    if (in_window) begin
      place = "in the window";
    end
    $display("trial %0d offset %0.2f ns: %s prdata %h pslverr %b, acknowledged %h error %b, fall %s the first synchronizer edge, capture %0.3f ns after the fall, %s",
             trial, offset_ns, name, read_data, slave_error, acknowledged_rdata, acknowledged_error, timing,
             capture_time - fall_time, place);
    if (in_window) begin
      window_hits++;
      hit_offsets = $sformatf("%s %0.2f", hit_offsets, offset_ns);
      if (write) begin
        write_hits++;
      end else if (slave_error === 1'b1) begin
        refused_hits++;
      end else begin
        served_hits++;
      end
    end else begin
      miss_offsets = $sformatf("%s %0.2f", miss_offsets, offset_ns);
    end

    if (acknowledged_rdata !== expected || acknowledged_error !== expected_error) begin
      fail($sformatf("trial %0d: the core acknowledged the %s with %h error %b, expected %h error %b", trial, name,
                     acknowledged_rdata, acknowledged_error, expected, expected_error));
    end
    if (slave_error === 1'b1) begin
      if (read_data !== '0) begin
        fail($sformatf("trial %0d: %s ended with pslverr and prdata %h, expected 0", trial, name, read_data));
      end
    end else if (slave_error !== acknowledged_error || read_data !== acknowledged_rdata) begin
      fail($sformatf("trial %0d: %s ended with prdata %h pslverr %b, the core acknowledged %h error %b", trial, name,
                     read_data, slave_error, acknowledged_rdata, acknowledged_error));
    end

    // hold the reset for its minimum length and more
    repeat (RESET_CYCLES) @(posedge clk);
    release_core_reset();
  endtask

  initial begin
    power_on_reset();
    for (int trial = 0; trial < TRIALS; trial++) begin
      run_trial(trial);
    end
    finish_run();
  end

endmodule
