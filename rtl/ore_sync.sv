// ============================================================================
// ore_sync.sv    Two-flop synchronizer
// ============================================================================

module ore_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    stage_q <= data_in;
    sync_q  <= stage_q;
  end

  assign data_out = sync_q;

endmodule
