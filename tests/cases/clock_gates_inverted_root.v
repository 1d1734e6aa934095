module ortler_nbm(core_clk, test_mode, scan_en, load, d, q);
  input core_clk;
  input test_mode;
  input scan_en;
  input load;
  input [1:0] d;
  output [1:0] q;
  wire _1_;
  wire _2_;
  wire _3_;
  wire _4_;
  wire _5_;
  wire _6_;
  sg13g2_inv_1 _9_ (
    .Y(_6_),
    .A(test_mode)
  );
  sg13g2_inv_2 _10_ (
    .Y(_1_),
    .A(_6_)
  );
  sg13g2_slgcp_1 \u_clock_reset.u_core_gate.u_gate  (
    .GCLK(_2_),
    .CLK(core_clk),
    .GATE(_4_),
    .SCE(_1_)
  );
  sg13g2_tiehi _11_ (
    .L_HI(_4_)
  );
  sg13g2_slgcp_1 clockgate$_1 (
    .GCLK(_3_),
    .CLK(_2_),
    .GATE(load),
    .SCE(scan_en)
  );
  sg13g2_tielo _12_ (
    .L_LO(_5_)
  );
  sg13g2_dfrbpq_1 \u_history.beam[0]$_DFFE_PN0P_  (
    .RESET_B(_4_),
    .D(d[0]),
    .Q(q[0]),
    .CLK(_3_)
  );
  sg13g2_dfrbpq_1 \u_history.beam[1]$_DFFE_PN0P_  (
    .RESET_B(_4_),
    .D(d[1]),
    .Q(q[1]),
    .CLK(_3_)
  );
endmodule
