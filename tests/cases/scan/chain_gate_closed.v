// As chain_good.v, but the clock gate's SE is tied low: flop2 and flop3 never shift.
module scan_case (clk, scan_en, scan_in, scan_out, d);
 input clk;
 input scan_en;
 input scan_in;
 output scan_out;
 input d;
 wire q0;
 wire q1;
 wire q2;
 wire q3;
 wire gated_clk;
 wire low;
 TIELOx1_ASAP7_75t_R tie (.L(low));
 ICGx1_ASAP7_75t_R gate (.CLK(clk), .ENA(low), .SE(low), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R flop0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(q0));
 SDFHx1_ASAP7_75t_L flop1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx2_ASAP7_75t_SL flop2 (.CLK(gated_clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 SDFHx1_ASAP7_75t_R flop3 (.CLK(gated_clk), .D(q2), .SE(scan_en), .SI(q2), .QN(q3));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(q3), .Y(scan_out));
endmodule
