// ------------------------------------------------------------------
// slvt_share_heavy.v  Netlist with half its cells in SLVT
// ------------------------------------------------------------------

// Run: make own-slvt-share SLVT_NETLIST=tests/cases/slvt_share_heavy.v
// Two of four instances are SLVT, twice the limit, so the check fails.

module slvt_share_heavy (clk, a, b, y);
 input clk;
 input a;
 input b;
 output y;

 wire n1;
 wire n2;
 wire n3;

 NAND2xp5_ASAP7_75t_SL u_nand (.A(a),
    .B(b),
    .Y(n1));
 INVx2_ASAP7_75t_SL u_inverter (.A(n1),
    .Y(n2));
 BUFx2_ASAP7_75t_L u_buffer (.A(n2),
    .Y(n3));
 DFFHQNx1_ASAP7_75t_L \u_state$_DFF_P_  (.CLK(clk),
    .D(n3),
    .QN(y));
endmodule
