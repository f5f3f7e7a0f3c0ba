// ============================================================================
// ore_top.v    Top stand-in with eight slices in a row
// ============================================================================

module ore_top (clk, pclk, scan_en, data_in, data_out);
 input clk;
 input pclk;
 input scan_en;
 input data_in;
 output data_out;

 wire link0;
 wire link1;
 wire link2;
 wire link3;
 wire link4;
 wire link5;
 wire link6;

 ore_slice u_slice0 (.clk(clk), .data_in(data_in), .data_out(link0));
 ore_slice u_slice1 (.clk(clk), .data_in(link0), .data_out(link1));
 ore_slice u_slice2 (.clk(clk), .data_in(link1), .data_out(link2));
 ore_slice u_slice3 (.clk(clk), .data_in(link2), .data_out(link3));
 ore_slice u_slice4 (.clk(clk), .data_in(link3), .data_out(link4));
 ore_slice u_slice5 (.clk(clk), .data_in(link4), .data_out(link5));
 ore_slice u_slice6 (.clk(clk), .data_in(link5), .data_out(link6));
 ore_slice u_slice7 (.clk(clk), .data_in(link6), .data_out(data_out));
endmodule
