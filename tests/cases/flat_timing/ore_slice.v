// ============================================================================
// ore_slice.v    Slice stand-in of two flops and three buffers
// ============================================================================

module ore_slice (clk, data_in, data_out);
 input clk;
 input data_in;
 output data_out;

 wire q0;
 wire n1;
 wire n2;
 wire n3;

 DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(q0));
 BUFx2_ASAP7_75t_R delay1 (.A(q0), .Y(n1));
 BUFx2_ASAP7_75t_R delay2 (.A(n1), .Y(n2));
 BUFx2_ASAP7_75t_R delay3 (.A(n2), .Y(n3));
 DFFHQNx1_ASAP7_75t_R last (.CLK(clk), .D(n3), .QN(data_out));
endmodule
