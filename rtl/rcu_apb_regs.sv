module rcu_apb_regs
  import rcu_pkg::*;
(
  input  logic        apb_pclk,
  input  logic        apb_rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        irq,

  // core side, crossed here
  input  logic        core_rst,
  output logic        request,
  output logic [3:0]  request_index,
  output logic        request_write,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error,
  input  logic        irq_source
);

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] IRQ_EN = 4'd10;
  localparam logic [31:0] ID_VALUE = 32'h5243_5500 | 32'(TERMS);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_ACK,
    WAIT_DROP
  } state_t;

  // synchronizers
  logic core_in_reset;
  logic acknowledge_sync;
  logic irq_source_sync;

  rcu_sync #(
    .WIDTH(3)
  ) u_core_sync (
    .clk      (apb_pclk),
    .async_in ({core_rst, acknowledge, irq_source}),
    .sync_out ({core_in_reset, acknowledge_sync, irq_source_sync})
  );

  // decode
  logic [3:0] index;
  logic       access;
  logic       rejected;
  logic       core_register;

  assign index = apb_paddr[5:2];
  assign access = apb_psel && apb_penable && !apb_pready;
  assign rejected = (apb_paddr[11:6] != '0) || (index > IRQ_EN);
  assign core_register = (index != ID) && (index != IRQ_EN);

  // transfer control
  state_t state;
  logic   irq_enable;

  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      state <= WAIT_DROP;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
      irq_enable <= 1'b0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      case (state)
        IDLE: begin
          if (access) begin
            if (!rejected && core_register && !core_in_reset) begin
              request <= 1'b1;
              state <= WAIT_ACK;
            end else begin
              apb_pready <= 1'b1;
              apb_pslverr <= rejected || core_register;
              apb_prdata <= '0;
              if (!rejected && !core_register && !apb_pwrite) begin
                apb_prdata <= (index == ID) ? ID_VALUE : {31'd0, irq_enable};
              end
              if (!rejected && apb_pwrite && (index == IRQ_EN)) begin
                irq_enable <= apb_pwdata[0];
              end
            end
          end
        end
        WAIT_ACK: begin
          if (core_in_reset) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= WAIT_DROP;
          end else if (acknowledge_sync) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_rdata;
            state <= WAIT_DROP;
          end
        end
        default: begin
          if (!acknowledge_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // request fields, stable while request is high
  always_ff @(posedge apb_pclk) begin
    if ((state == IDLE) && access && !rejected && core_register) begin
      request_index <= index;
      request_write <= apb_pwrite;
      request_wdata <= apb_pwdata;
    end
  end

  // interrupt
  always_ff @(posedge apb_pclk) begin
    if (apb_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_enable && irq_source_sync;
    end
  end

endmodule
