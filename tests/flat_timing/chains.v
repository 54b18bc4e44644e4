module chains_good (clk, scan_en, din, scan_in, scan_out);
  input clk, scan_en, din;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire head0_in, head0_q, tail0_in, head1_in, head1_inverted, head1_q, tail1_in;

  BUFx2_ASAP7_75t_R buffer0 (.A(scan_in[0]), .Y(head0_in));
  SDFHx1_ASAP7_75t_R head0 (.CLK(clk), .D(din), .SE(scan_en), .SI(head0_in), .QN(head0_q));
  BUFx2_ASAP7_75t_R delay0 (.A(head0_q), .Y(tail0_in));
  SDFHx1_ASAP7_75t_R tail0 (.CLK(clk), .D(din), .SE(scan_en), .SI(tail0_in), .QN(scan_out[0]));

  INVx1_ASAP7_75t_R inverter1 (.A(scan_in[1]), .Y(head1_inverted));
  INVx1_ASAP7_75t_R inverter2 (.A(head1_inverted), .Y(head1_in));
  SDFHx1_ASAP7_75t_R head1 (.CLK(clk), .D(din), .SE(scan_en), .SI(head1_in), .QN(head1_q));
  BUFx2_ASAP7_75t_R delay1 (.A(head1_q), .Y(tail1_in));
  SDFHx1_ASAP7_75t_R tail1 (.CLK(clk), .D(din), .SE(scan_en), .SI(tail1_in), .QN(scan_out[1]));
endmodule

module chains_bad (clk, scan_en, din, scan_in, scan_out);
  input clk, scan_en, din;
  input [2:0] scan_in;
  output scan_out;
  wire head_in, head_q, next_in, next_q, feeder_in, feeder_q, mixed_in, mixed_q, hold_in, hold_q, named_in, named_q;
  wire open_net, floating_q, data_in, data_scan_in;

  BUFx2_ASAP7_75t_R buffer0 (.A(scan_in[0]), .Y(head_in));
  SDFHx1_ASAP7_75t_R head (.CLK(clk), .D(din), .SE(scan_en), .SI(head_in), .QN(head_q));
  BUFx2_ASAP7_75t_R delay1 (.A(head_q), .Y(next_in));
  SDFHx1_ASAP7_75t_R next (.CLK(clk), .D(din), .SE(scan_en), .SI(next_in), .QN(next_q));
  BUFx2_ASAP7_75t_R delay2 (.A(next_q), .Y(feeder_in));
  SDFHx1_ASAP7_75t_R feeder (.CLK(clk), .D(din), .SE(scan_en), .SI(feeder_in), .QN(feeder_q));

  AND2x2_ASAP7_75t_R gate1 (.A(scan_in[1]), .B(feeder_q), .Y(mixed_in));
  SDFHx1_ASAP7_75t_R mixed (.CLK(clk), .D(din), .SE(scan_en), .SI(mixed_in), .QN(mixed_q));

  BUFx2_ASAP7_75t_R delay3 (.A(mixed_q), .Y(hold_in));
  SDFHx1_ASAP7_75t_R scan_in_hold (.CLK(clk), .D(din), .SE(scan_en), .SI(hold_in), .QN(hold_q));
  BUFx2_ASAP7_75t_R delay4 (.A(hold_q), .Y(named_in));
  SDFHx1_ASAP7_75t_R named (.CLK(clk), .D(din), .SE(scan_en), .SI(named_in), .QN(named_q));

  SDFHx1_ASAP7_75t_R floating (.CLK(clk), .D(din), .SE(scan_en), .SI(open_net), .QN(floating_q));

  BUFx2_ASAP7_75t_R buffer2 (.A(scan_in[2]), .Y(data_in));
  BUFx2_ASAP7_75t_R delay5 (.A(floating_q), .Y(data_scan_in));
  SDFHx1_ASAP7_75t_R data (.CLK(clk), .D(data_in), .SE(scan_en), .SI(data_scan_in), .QN(scan_out));
endmodule
