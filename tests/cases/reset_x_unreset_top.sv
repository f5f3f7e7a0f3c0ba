// ============================================================================
// reset_x_unreset_top.sv    Top stand-in with one control register unreset
// ============================================================================

// Every control output comes from a register that the core or APB reset
// clears, except seq_gnt_valid, whose register keeps its unknown start value.

module ore_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out,

  input  logic        cmp0_valid,
  output logic        cmp0_ready,
  input  logic        cmp0_first,
  input  logic        cmp0_last,
  input  logic [6:0]  cmp0_queue,
  input  logic [5:0]  cmp0_seq,
  input  logic [95:0] cmp0_event,
  input  logic [7:0]  cmp0_dest,

  input  logic        cmp1_valid,
  output logic        cmp1_ready,
  input  logic        cmp1_first,
  input  logic        cmp1_last,
  input  logic [6:0]  cmp1_queue,
  input  logic [5:0]  cmp1_seq,
  input  logic [95:0] cmp1_event,
  input  logic [7:0]  cmp1_dest,

  input  logic        cmp2_valid,
  output logic        cmp2_ready,
  input  logic        cmp2_first,
  input  logic        cmp2_last,
  input  logic [6:0]  cmp2_queue,
  input  logic [5:0]  cmp2_seq,
  input  logic [95:0] cmp2_event,
  input  logic [7:0]  cmp2_dest,

  input  logic        cmp3_valid,
  output logic        cmp3_ready,
  input  logic        cmp3_first,
  input  logic        cmp3_last,
  input  logic [6:0]  cmp3_queue,
  input  logic [5:0]  cmp3_seq,
  input  logic [95:0] cmp3_event,
  input  logic [7:0]  cmp3_dest,

  output logic        rel0_valid,
  input  logic        rel0_ready,
  output logic [95:0] rel0_event,
  output logic [7:0]  rel0_dest,

  output logic        rel1_valid,
  input  logic        rel1_ready,
  output logic [95:0] rel1_event,
  output logic [7:0]  rel1_dest,

  output logic        rel2_valid,
  input  logic        rel2_ready,
  output logic [95:0] rel2_event,
  output logic [7:0]  rel2_dest,

  output logic        rel3_valid,
  input  logic        rel3_ready,
  output logic [95:0] rel3_event,
  output logic [7:0]  rel3_dest,

  input  logic        seq_req_valid,
  output logic        seq_req_ready,
  input  logic [6:0]  seq_req_queue,
  output logic        seq_gnt_valid,
  input  logic        seq_gnt_ready,
  output logic [5:0]  seq_gnt_num,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  logic core_reset_q;
  logic apb_reset_q;
  logic ready_q;
  logic grant_q;
  logic apb_ready_q;

  always_ff @(posedge clk) begin
    core_reset_q <= ~rst_n;
    ready_q      <= ~core_reset_q;
    grant_q      <= grant_q & ~seq_gnt_ready;
  end

  always_ff @(posedge pclk) begin
    apb_reset_q <= ~presetn;
    apb_ready_q <= ~apb_reset_q & apb_psel & apb_penable;
  end

  assign cmp0_ready    = ready_q;
  assign cmp1_ready    = ready_q;
  assign cmp2_ready    = ready_q;
  assign cmp3_ready    = ready_q;
  assign rel0_valid    = 1'b0;
  assign rel1_valid    = 1'b0;
  assign rel2_valid    = 1'b0;
  assign rel3_valid    = 1'b0;
  assign rel0_event    = '0;
  assign rel1_event    = '0;
  assign rel2_event    = '0;
  assign rel3_event    = '0;
  assign rel0_dest     = '0;
  assign rel1_dest     = '0;
  assign rel2_dest     = '0;
  assign rel3_dest     = '0;
  assign seq_req_ready = ready_q;
  assign seq_gnt_valid = grant_q;
  assign seq_gnt_num   = '0;
  assign apb_prdata    = '0;
  assign apb_pready    = apb_ready_q;
  assign apb_pslverr   = 1'b0;
  assign scan_out      = '0;

endmodule
