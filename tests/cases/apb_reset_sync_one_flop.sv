// ============================================================================
// apb_reset_sync_one_flop.sv    Reset synchronizer of one clocked flop
// ============================================================================

// Stand-in for ore_reset_sync whose CLOCKED_ASSERT output is one flop that
// samples reset_n. It changes only at clock edges, but it releases at the
// first edge after the rise and misses a pulse between two edges.

module ore_reset_sync #(
  parameter bit CLOCKED_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic sync_n_q;

  always_ff @(posedge clk) begin
    sync_n_q <= reset_n;
  end

  assign reset = ~sync_n_q;

endmodule
