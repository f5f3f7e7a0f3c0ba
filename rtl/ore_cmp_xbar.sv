// ============================================================================
// ore_cmp_xbar.sv    Completion crossbar along the spine
// ============================================================================

module ore_cmp_xbar
  import ore_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         reset,
  input  logic                                         scan_en,

  // Front beats of the completion ports
  input  logic [PORT_COUNT-1:0]                        port_valid,
  output logic [PORT_COUNT-1:0]                        port_pop,
  input  logic [PORT_COUNT-1:0]                        port_first,
  input  logic [PORT_COUNT-1:0]                        port_last,
  input  logic [PORT_COUNT-1:0][QUEUE_BITS-1:0]        port_queue,
  input  logic [PORT_COUNT-1:0][SEQ_BITS-1:0]          port_seq,
  input  logic [PORT_COUNT-1:0][EVENT_BITS-1:0]        port_event,
  input  logic [PORT_COUNT-1:0][DEST_BITS-1:0]         port_dest,

  // Beats into the slices
  output logic [SLICE_COUNT-1:0]                       beat_valid,
  input  logic [SLICE_COUNT-1:0]                       beat_ready,
  output logic [SLICE_COUNT-1:0][PORT_BITS-1:0]        beat_port,
  output logic [SLICE_COUNT-1:0][LOCAL_QUEUE_BITS-1:0] beat_queue,
  output logic [SLICE_COUNT-1:0][SEQ_BITS-1:0]         beat_seq,
  output logic [SLICE_COUNT-1:0][EVENT_BITS-1:0]       beat_event,
  output logic [SLICE_COUNT-1:0][DEST_BITS-1:0]        beat_dest,
  output logic [SLICE_COUNT-1:0]                       beat_first,
  output logic [SLICE_COUNT-1:0]                       beat_last
);

  localparam int SLICE_BITS = QUEUE_BITS - LOCAL_QUEUE_BITS;
  localparam int ENTRY_BITS = PORT_BITS + 2 + LOCAL_QUEUE_BITS + SEQ_BITS + DEST_BITS + EVENT_BITS;
  localparam int CREDITS    = 2;

  logic reset_q;
  logic in_reset;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Registers clear a cycle ahead of the release, so no handshake output
  // is active in any cycle of the reset
  assign in_reset = reset | reset_q;

  // Lowest set bit
  function automatic logic [PORT_COUNT-1:0] first_port(input logic [PORT_COUNT-1:0] bits);
    logic [PORT_COUNT-1:0] first;
    for (int i = 0; i < PORT_COUNT; i++) begin
      first[i] = bits[i] & ~(|(bits & ~({PORT_COUNT{1'b1}} << i)));
    end
    return first;
  endfunction

  // Bits above the one that is set
  function automatic logic [PORT_COUNT-1:0] ports_after(input logic [PORT_COUNT-1:0] bits);
    logic [PORT_COUNT-1:0] after;
    for (int i = 0; i < PORT_COUNT; i++) begin
      after[i] = |(bits & ~({PORT_COUNT{1'b1}} << i));
    end
    return after;
  endfunction

  // --------------------------------------------------------------------------
  // Port selection at the west end
  // --------------------------------------------------------------------------

  // The two entries at each slice column are counted here as credits, so
  // the grant never waits for a ready that has to cross the spine.

  logic [SLICE_COUNT-1:0][1:0]            credit_q;
  logic [SLICE_COUNT-1:0][PORT_COUNT-1:0] mask_q;
  logic [SLICE_COUNT-1:0]                 main_valid;

  logic [SLICE_COUNT-1:0][PORT_COUNT-1:0] request;
  logic [SLICE_COUNT-1:0][PORT_COUNT-1:0] grant;
  logic [SLICE_COUNT-1:0]                 write;
  logic [SLICE_COUNT-1:0]                 pop;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int n = 0; n < PORT_COUNT; n++) begin
        request[s][n] = port_valid[n]
                      & (port_queue[n][QUEUE_BITS-1 -: SLICE_BITS] == SLICE_BITS'(s))
                      & (credit_q[s] != 2'd0);
      end
    end
  end

  // Round robin per slice
  always_comb begin
    logic [PORT_COUNT-1:0] masked;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      masked   = request[s] & mask_q[s];
      grant[s] = (|masked) ? first_port(masked) : first_port(request[s]);
      write[s] = |request[s];
      pop[s]   = main_valid[s] & beat_ready[s];
    end
  end

  always_comb begin
    port_pop = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      port_pop = port_pop | grant[s];
    end
  end

  // Credits and round-robin masks
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (in_reset) begin
        credit_q[s] <= 2'(CREDITS);
        mask_q[s]   <= '0;
      end else begin
        credit_q[s] <= credit_q[s] - {1'b0, write[s]} + {1'b0, pop[s]};
        if (write[s]) begin
          mask_q[s] <= ports_after(grant[s]);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Slice column entries
  // --------------------------------------------------------------------------

  logic [SLICE_COUNT-1:0][ENTRY_BITS-1:0] main_entry;

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice

    logic                  main_valid_q;
    logic [ENTRY_BITS-1:0] main_q;
    logic                  skid_valid_q;
    logic [ENTRY_BITS-1:0] skid_q;
    logic [ENTRY_BITS-1:0] incoming;
    logic                  advance;
    logic                  main_load;
    logic                  skid_load;
    logic                  main_clock;
    logic                  skid_clock;

    // Bus select
    always_comb begin
      incoming = '0;
      for (int n = 0; n < PORT_COUNT; n++) begin
        if (grant[s][n]) begin
          incoming = incoming | {PORT_BITS'(n), port_first[n], port_last[n],
                                 port_queue[n][LOCAL_QUEUE_BITS-1:0], port_seq[n],
                                 port_dest[n], port_event[n]};
        end
      end
    end

    assign advance   = ~main_valid_q | pop[s];
    assign main_load = advance & (skid_valid_q | write[s]);
    assign skid_load = write[s] & (skid_valid_q | ~advance);

    always_ff @(posedge clk) begin
      if (in_reset) begin
        main_valid_q <= 1'b0;
        skid_valid_q <= 1'b0;
      end else if (advance) begin
        main_valid_q <= skid_valid_q | write[s];
        skid_valid_q <= skid_valid_q & write[s];
      end else begin
        skid_valid_q <= skid_valid_q | write[s];
      end
    end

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

    assign main_valid[s] = main_valid_q;
    assign main_entry[s] = main_q;

  end

  // --------------------------------------------------------------------------
  // Slice pins
  // --------------------------------------------------------------------------

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      beat_valid[s] = main_valid[s];
      {beat_port[s], beat_first[s], beat_last[s], beat_queue[s], beat_seq[s],
       beat_dest[s], beat_event[s]} = main_entry[s];
    end
  end

endmodule
