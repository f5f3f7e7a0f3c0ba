// ============================================================================
// ore_reset_sync.sv    Two-flop reset synchronizer
// ============================================================================

module ore_reset_sync #(
  parameter bit CLOCKED_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage_n_q;
  logic sync_n_q;

  // Asserted at once, released on the first edge
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_n_q <= 1'b0;
    end else begin
      stage_n_q <= 1'b1;
    end
  end

  // Released on the second edge. With CLOCKED_ASSERT the second flop also
  // takes the assertion at an edge, so that all logic on reset takes it at
  // the edge after. That one flop resolves the assertion with close to a
  // whole clock period to settle, since a second flop would delay the
  // release.
  if (CLOCKED_ASSERT) begin : g_clocked_assert
    always_ff @(posedge clk) begin
      sync_n_q <= stage_n_q;
    end
  end else begin : g_async_assert
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        sync_n_q <= 1'b0;
      end else begin
        sync_n_q <= stage_n_q;
      end
    end
  end

  assign reset = ~sync_n_q;

endmodule
