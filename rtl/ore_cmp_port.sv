// ============================================================================
// ore_cmp_port.sv    Completion port register with skid buffer
// ============================================================================

module ore_cmp_port
  import ore_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // West port
  input  logic                  cmp_valid,
  output logic                  cmp_ready,
  input  logic                  cmp_first,
  input  logic                  cmp_last,
  input  logic [QUEUE_BITS-1:0] cmp_queue,
  input  logic [SEQ_BITS-1:0]   cmp_seq,
  input  logic [EVENT_BITS-1:0] cmp_event,
  input  logic [DEST_BITS-1:0]  cmp_dest,

  // Front beat towards the crossbar
  output logic                  beat_valid,
  input  logic                  beat_pop,
  output logic                  beat_first,
  output logic                  beat_last,
  output logic [QUEUE_BITS-1:0] beat_queue,
  output logic [SEQ_BITS-1:0]   beat_seq,
  output logic [EVENT_BITS-1:0] beat_event,
  output logic [DEST_BITS-1:0]  beat_dest
);

  localparam int BEAT_BITS = 2 + QUEUE_BITS + SEQ_BITS + DEST_BITS + EVENT_BITS;

  logic                 reset_q;
  logic                 in_reset;
  logic                 ready_q;
  logic                 main_valid_q;
  logic [BEAT_BITS-1:0] main_q;
  logic                 skid_valid_q;
  logic [BEAT_BITS-1:0] skid_q;

  logic                 accept;
  logic                 advance;
  logic                 skid_valid_next;
  logic                 main_load;
  logic                 skid_load;
  logic                 main_clock;
  logic                 skid_clock;
  logic [BEAT_BITS-1:0] incoming;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Registers clear a cycle ahead of the release, so no handshake output
  // is active in any cycle of the reset
  assign in_reset = reset | reset_q;

  assign incoming        = {cmp_first, cmp_last, cmp_queue, cmp_seq, cmp_dest, cmp_event};
  assign accept          = cmp_valid & ready_q;
  assign advance         = ~main_valid_q | beat_pop;
  assign skid_valid_next = ~advance & (skid_valid_q | accept);
  assign main_load       = advance & (skid_valid_q | accept);
  assign skid_load       = ~advance & accept;

  // Valid bits and ready
  always_ff @(posedge clk) begin
    if (in_reset) begin
      ready_q      <= 1'b0;
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      ready_q      <= ~skid_valid_next;
      skid_valid_q <= skid_valid_next;
      if (advance) begin
        main_valid_q <= skid_valid_q | accept;
      end
    end
  end

  // Beat registers
  ore_clock_gate u_main_gate (
    .clk       (clk),
    .enable    (main_load),
    .reset     (in_reset),
    .scan_en   (scan_en),
    .gated_clk (main_clock)
  );

  ore_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .reset     (in_reset),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always_ff @(posedge main_clock) begin
    main_q <= skid_valid_q ? skid_q : incoming;
  end

  always_ff @(posedge skid_clock) begin
    skid_q <= incoming;
  end

  assign cmp_ready  = ready_q;
  assign beat_valid = main_valid_q;

  assign {beat_first, beat_last, beat_queue, beat_seq, beat_dest, beat_event} = main_q;

endmodule
