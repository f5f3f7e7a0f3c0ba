// ============================================================================
// apb_reset_sync_async.sv    Reset synchronizer that asserts at once
// ============================================================================

// Stand-in for ore_reset_sync that takes CLOCKED_ASSERT and ignores it: the
// output rises as soon as reset_n falls, so the APB slave would take its
// reset between pclk edges.

module ore_reset_sync #(
  parameter bit CLOCKED_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage_n_q;
  logic sync_n_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_n_q <= 1'b0;
      sync_n_q  <= 1'b0;
    end else begin
      stage_n_q <= 1'b1;
      sync_n_q  <= stage_n_q;
    end
  end

  assign reset = ~sync_n_q;

endmodule
