module engine_ports (clk, apb_pclk, scan_en, rst_n, apb_presetn, a_valid, b_valid, res_valid, step_hold, mis_valid,
    apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr, irq, scan_in, scan_out);
  input clk, apb_pclk, scan_en, rst_n, apb_presetn, a_valid, b_valid, res_valid, step_hold;
  input apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata;
  input [53:0] scan_in;
  output mis_valid, apb_prdata, apb_pready, apb_pslverr, irq;
  output [53:0] scan_out;
  wire core_clock0, core_clock, apb_clock;
  wire a_in, a_late0, a_late1, a_late2, a_late3, a_q;
  wire step_in, step_q, mis_q, select_in, select_q;

  BUFx2_ASAP7_75t_R clock_buffer0 (.A(clk), .Y(core_clock0));
  BUFx2_ASAP7_75t_R clock_buffer1 (.A(core_clock0), .Y(core_clock));
  BUFx2_ASAP7_75t_R apb_clock_buffer (.A(apb_pclk), .Y(apb_clock));

  BUFx4_ASAP7_75t_R a_buffer (.A(a_valid), .Y(a_in));
  HB4xp67_ASAP7_75t_R a_delay0 (.A(a_in), .Y(a_late0));
  HB4xp67_ASAP7_75t_R a_delay1 (.A(a_late0), .Y(a_late1));
  HB4xp67_ASAP7_75t_R a_delay2 (.A(a_late1), .Y(a_late2));
  HB4xp67_ASAP7_75t_R a_delay3 (.A(a_late2), .Y(a_late3));
  SDFHx1_ASAP7_75t_R a_register (.CLK(core_clock), .D(a_late3), .SE(scan_en), .SI(scan_in[0]), .QN(a_q));

  BUFx4_ASAP7_75t_R step_buffer (.A(step_hold), .Y(step_in));
  SDFHx1_ASAP7_75t_R step_register (.CLK(core_clock), .D(step_in), .SE(scan_en), .SI(a_q), .QN(step_q));

  SDFHx1_ASAP7_75t_R mis_register (.CLK(core_clock), .D(step_q), .SE(scan_en), .SI(step_q), .QN(mis_q));
  BUFx4_ASAP7_75t_R mis_buffer (.A(mis_q), .Y(mis_valid));

  BUFx4_ASAP7_75t_R select_buffer (.A(apb_psel), .Y(select_in));
  SDFHx1_ASAP7_75t_R apb_register (.CLK(apb_clock), .D(select_in), .SE(scan_en), .SI(scan_in[53]), .QN(select_q));
  BUFx4_ASAP7_75t_R ready_buffer (.A(select_q), .Y(apb_pready));
endmodule
