module gated (clk, scan_en, a, b, d, enable0, enable1, select);
  input clk;
  input scan_en;
  input a;
  input b;
  input d;
  input enable0;
  input enable1;
  input select;
  wire c0, c1, c2, c3, c4, g0, g1, gc0, gc1;
  wire low, s;
  wire lane0, lane1, free0, free1, ln0, ln1, fn0, fn1;
  wire a1, a2, a3, a4, qa, b1, b2, b3, b4, qb;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));

  // clock tree
  BUFx16f_ASAP7_75t_L clock_root (.A(clk), .Y(c0));
  BUFx12f_ASAP7_75t_L clock_leaf (.A(c0), .Y(c1));
  BUFx4_ASAP7_75t_L clock_branch (.A(c1), .Y(c2));
  BUFx4_ASAP7_75t_L clock_tip (.A(c2), .Y(c3));
  BUFx12f_ASAP7_75t_L gate_leaf (.A(c0), .Y(c4));

  // gated lanes
  ICGx1_ASAP7_75t_R gate0 (.CLK(c4), .ENA(enable0), .SE(scan_en), .GCLK(g0));
  ICGx1_ASAP7_75t_R gate1 (.CLK(c4), .ENA(enable1), .SE(scan_en), .GCLK(g1));
  BUFx16f_ASAP7_75t_L gate_buffer0 (.A(g0), .Y(gc0));
  BUFx16f_ASAP7_75t_L gate_buffer1 (.A(g1), .Y(gc1));
  SDFHx1_ASAP7_75t_R lane_flop0 (.CLK(gc0), .D(d), .SE(scan_en), .SI(low), .QN(lane0));
  SDFHx1_ASAP7_75t_R lane_flop1 (.CLK(gc1), .D(d), .SE(scan_en), .SI(low), .QN(lane1));
  INVx1_ASAP7_75t_R lane_inverter0 (.A(lane0), .Y(ln0));
  INVx1_ASAP7_75t_R lane_inverter1 (.A(lane1), .Y(ln1));

  // free lanes
  SDFHx1_ASAP7_75t_R free_flop0 (.CLK(c3), .D(d), .SE(scan_en), .SI(low), .QN(free0));
  SDFHx1_ASAP7_75t_R free_flop1 (.CLK(c3), .D(d), .SE(scan_en), .SI(low), .QN(free1));
  INVx1_ASAP7_75t_R free_inverter0 (.A(free0), .Y(fn0));
  INVx1_ASAP7_75t_R free_inverter1 (.A(free1), .Y(fn1));

  BUFx2_ASAP7_75t_SL select_buffer (.A(select), .Y(s));

  // path from a, side inputs from the gated lanes
  BUFx2_ASAP7_75t_SL a_buffer (.A(a), .Y(a1));
  AO332x1_ASAP7_75t_R a_mux (.A1(a1), .A2(ln0), .A3(ln0), .B1(s), .B2(ln1), .B3(ln1), .C1(s), .C2(ln0), .Y(a2));
  AO332x1_ASAP7_75t_R a_pick (.A1(s), .A2(ln1), .A3(ln1), .B1(s), .B2(ln0), .B3(ln0), .C1(s), .C2(a2), .Y(a3));
  AO32x1_ASAP7_75t_R a_hold (.A1(a3), .A2(s), .A3(s), .B1(qa), .B2(s), .Y(a4));
  SDFHx1_ASAP7_75t_R a_flop (.CLK(c3), .D(a4), .SE(scan_en), .SI(low), .QN(qa));

  // path from b, side inputs from the free lanes
  BUFx2_ASAP7_75t_SL b_buffer (.A(b), .Y(b1));
  AO332x1_ASAP7_75t_R b_mux (.A1(b1), .A2(fn0), .A3(fn0), .B1(s), .B2(fn1), .B3(fn1), .C1(s), .C2(fn0), .Y(b2));
  AO332x1_ASAP7_75t_R b_pick (.A1(s), .A2(fn1), .A3(fn1), .B1(s), .B2(fn0), .B3(fn0), .C1(s), .C2(b2), .Y(b3));
  AO32x1_ASAP7_75t_R b_hold (.A1(b3), .A2(s), .A3(s), .B1(qb), .B2(s), .Y(b4));
  SDFHx1_ASAP7_75t_R b_flop (.CLK(c3), .D(b4), .SE(scan_en), .SI(low), .QN(qb));
endmodule
