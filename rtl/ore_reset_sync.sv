// ============================================================================
// ore_reset_sync.sv    Two-flop reset synchronizer
// ============================================================================

module ore_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic stage_n_q;
  logic sync_n_q;

  // Asserted at once, released on the second edge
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
