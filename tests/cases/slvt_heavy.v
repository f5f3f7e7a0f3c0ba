// ============================================================================
// slvt_heavy.v    Netlist with half of its cells in SLVT
// ============================================================================

module ore_slice (clk, in_a, in_b, out_y);
 input clk;
 input in_a;
 input in_b;
 output out_y;

 wire both;
 wire either;
 wire inverted;

 AND2x2_ASAP7_75t_SL and_gate (.A(in_a), .B(in_b), .Y(both));
 OR2x2_ASAP7_75t_SL or_gate (.A(in_a), .B(in_b), .Y(either));
 INVx1_ASAP7_75t_R inverter (.A(both), .Y(inverted));
 DFFHQNx1_ASAP7_75t_L register (.CLK(clk), .D(either), .QN(out_y));
 TAPCELL_ASAP7_75t_R tap ();
endmodule
