// ============================================================================
// scan_short_slice.v    Slice netlist with chains of two flops
// ============================================================================

// Four chains of two flops each, all shifting. Linked with the real top,
// whose own chains are far longer, it breaks the chain bound alone. The
// port list is that of ore_slice, so the top links with it.

module ore_slice (beat_first, beat_last, beat_ready, beat_valid, clk, core_reset, gnt_ready, gnt_valid, rel_more,
    rel_ready, rel_valid, req_ready, req_valid, scan_en, stat_parity_error, stat_protocol_error,
    stat_reserve_pending, beat_dest, beat_event, beat_port, beat_queue, beat_seq, frag_reserve, gnt_num, rel_dest,
    rel_event, req_queue, scan_in, scan_out, stat_credits_free, stat_pool_free);
 input beat_first;
 input beat_last;
 output beat_ready;
 input beat_valid;
 input clk;
 input core_reset;
 input gnt_ready;
 output gnt_valid;
 output rel_more;
 input rel_ready;
 output rel_valid;
 output req_ready;
 input req_valid;
 input scan_en;
 output stat_parity_error;
 output stat_protocol_error;
 output stat_reserve_pending;
 input [7:0] beat_dest;
 input [95:0] beat_event;
 input [1:0] beat_port;
 input [3:0] beat_queue;
 input [5:0] beat_seq;
 input [2:0] frag_reserve;
 output [5:0] gnt_num;
 output [7:0] rel_dest;
 output [95:0] rel_event;
 input [3:0] req_queue;
 input [3:0] scan_in;
 output [3:0] scan_out;
 output [8:0] stat_credits_free;
 output [8:0] stat_pool_free;

 wire low;
 wire gated_clk;
 wire chain0_q;
 wire chain0_end;
 wire chain1_q;
 wire chain1_end;
 wire chain2_q;
 wire chain2_end;
 wire chain3_q;
 wire chain3_end;

 TIELOx1_ASAP7_75t_R tie_low (.L(low));
 ICGx1_ASAP7_75t_R gate_chain2 (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

 SDFHx1_ASAP7_75t_R chain0_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q));
 SDFHx1_ASAP7_75t_R chain0_last (.CLK(clk), .D(low), .SE(scan_en), .SI(chain0_q), .QN(chain0_end));
 BUFx2_ASAP7_75t_R chain0_out (.A(chain0_end), .Y(scan_out[0]));

 SDFHx1_ASAP7_75t_R chain1_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q));
 SDFHx1_ASAP7_75t_R chain1_last (.CLK(clk), .D(low), .SE(scan_en), .SI(chain1_q), .QN(chain1_end));
 BUFx2_ASAP7_75t_R chain1_out (.A(chain1_end), .Y(scan_out[1]));

 SDFHx1_ASAP7_75t_R chain2_first (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q));
 SDFHx1_ASAP7_75t_R chain2_last (.CLK(gated_clk), .D(low), .SE(scan_en), .SI(chain2_q), .QN(chain2_end));
 BUFx2_ASAP7_75t_R chain2_out (.A(chain2_end), .Y(scan_out[2]));

 SDFHx1_ASAP7_75t_R chain3_first (.CLK(clk), .D(low), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q));
 SDFHx1_ASAP7_75t_R chain3_last (.CLK(clk), .D(low), .SE(scan_en), .SI(chain3_q), .QN(chain3_end));
 BUFx2_ASAP7_75t_R chain3_out (.A(chain3_end), .Y(scan_out[3]));
endmodule
