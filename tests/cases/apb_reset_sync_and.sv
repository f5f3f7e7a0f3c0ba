// ============================================================================
// apb_reset_sync_and.sv    Reset synchronizer gated by a registered copy
// ============================================================================

// Stand-in for ore_reset_sync whose CLOCKED_ASSERT output is the
// synchronizer's output AND its copy registered at the next edge. The
// assertion waits for that edge, but in the cycle after a release the copy
// is still high, so a fall of reset_n in that cycle reaches the output at
// once.

module ore_reset_sync #(
  parameter bit CLOCKED_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage_n_q;
  logic sync_n_q;
  logic reset_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_n_q <= 1'b0;
      sync_n_q  <= 1'b0;
    end else begin
      stage_n_q <= 1'b1;
      sync_n_q  <= stage_n_q;
    end
  end

  always_ff @(posedge clk) begin
    reset_q <= ~sync_n_q;
  end

  assign reset = CLOCKED_ASSERT ? ~sync_n_q & reset_q : ~sync_n_q;

endmodule
