// ============================================================================
// ore_rel_arb.sv    Release arbiter, lanes and east port registers
// ============================================================================

module ore_rel_arb
  import ore_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   reset,
  input  logic                                   scan_en,

  // Slice releases
  input  logic [SLICE_COUNT-1:0]                 rel_valid,
  output logic [SLICE_COUNT-1:0]                 rel_ready,
  input  logic [SLICE_COUNT-1:0][EVENT_BITS-1:0] rel_event,
  input  logic [SLICE_COUNT-1:0][DEST_BITS-1:0]  rel_dest,
  input  logic [SLICE_COUNT-1:0]                 rel_more,

  // East ports
  output logic [PORT_COUNT-1:0]                  port_valid,
  input  logic [PORT_COUNT-1:0]                  port_ready,
  output logic [PORT_COUNT-1:0][EVENT_BITS-1:0]  port_event,
  output logic [PORT_COUNT-1:0][DEST_BITS-1:0]   port_dest
);

  localparam int LANES        = PORT_COUNT;
  localparam int PAYLOAD_BITS = DEST_BITS + EVENT_BITS;

  logic reset_q;
  logic in_reset;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Registers clear a cycle ahead of the release, so no handshake output
  // is active in any cycle of the reset
  assign in_reset = reset | reset_q;

  // Lowest set bit
  function automatic logic [SLICE_COUNT-1:0] first_slice(input logic [SLICE_COUNT-1:0] bits);
    logic [SLICE_COUNT-1:0] first;
    for (int i = 0; i < SLICE_COUNT; i++) begin
      first[i] = bits[i] & ~(|(bits & ~({SLICE_COUNT{1'b1}} << i)));
    end
    return first;
  endfunction

  function automatic logic [LANES-1:0] first_lane(input logic [LANES-1:0] bits);
    logic [LANES-1:0] first;
    for (int i = 0; i < LANES; i++) begin
      first[i] = bits[i] & ~(|(bits & ~({LANES{1'b1}} << i)));
    end
    return first;
  endfunction

  // Bits above the one that is set
  function automatic logic [SLICE_COUNT-1:0] slices_after(input logic [SLICE_COUNT-1:0] bits);
    logic [SLICE_COUNT-1:0] after;
    for (int i = 0; i < SLICE_COUNT; i++) begin
      after[i] = |(bits & ~({SLICE_COUNT{1'b1}} << i));
    end
    return after;
  endfunction

  // Ones in eight bits, summed as a tree
  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [3:0][1:0] pair;
    logic [1:0][2:0] quad;
    for (int i = 0; i < 4; i++) begin
      pair[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = {1'b0, pair[2 * i]} + {1'b0, pair[2 * i + 1]};
    end
    return {1'b0, quad[0]} + {1'b0, quad[1]};
  endfunction

  // --------------------------------------------------------------------------
  // Arbiter state
  // --------------------------------------------------------------------------

  logic [SLICE_COUNT-1:0]                   ready_q;
  logic [SLICE_COUNT-1:0]                   receive_valid_q;
  logic [LANES-1:0][SLICE_COUNT-1:0]        select_q;
  logic [LANES-1:0][SLICE_COUNT-1:0]        mask_q;
  logic [SLICE_COUNT-1:0][LANES-1:0]        lane_q;
  logic [SLICE_COUNT-1:0]                   chain_q;
  logic [SLICE_COUNT-1:0]                   drain_q;
  logic [LANES-1:0]                         target_q;

  logic [SLICE_COUNT-1:0]                   receive_more;
  logic [SLICE_COUNT-1:0][PAYLOAD_BITS-1:0] receive_payload;
  logic [LANES-1:0]                         main_valid;
  logic [LANES-1:0]                         skid_valid;
  logic [LANES-1:0][SLICE_COUNT-1:0]        main_owner;
  logic [LANES-1:0][SLICE_COUNT-1:0]        skid_owner;

  // --------------------------------------------------------------------------
  // Receive registers at the slice columns
  // --------------------------------------------------------------------------

  // A slice hands its release to its own receive register whenever that
  // register is empty or leaving, so rel_ready can come from a flop and an
  // idle slice is never kept waiting for a lane grant.

  logic [SLICE_COUNT-1:0] transfer;
  logic [SLICE_COUNT-1:0] moving;
  logic [SLICE_COUNT-1:0] receive_next;
  logic [SLICE_COUNT-1:0] chain_now;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      moving[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        moving[s] = moving[s] | select_q[l][s];
      end
      transfer[s]     = rel_valid[s] & ready_q[s];
      receive_next[s] = (receive_valid_q[s] & ~moving[s]) | transfer[s];
      chain_now[s]    = moving[s] ? receive_more[s] : chain_q[s];
    end
  end

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_receive

    logic                    more_q;
    logic [PAYLOAD_BITS-1:0] payload_q;
    logic                    receive_clock;

    ore_clock_gate u_gate (
      .clk       (clk),
      .enable    (transfer[s]),
      .reset     (in_reset),
      .scan_en   (scan_en),
      .gated_clk (receive_clock)
    );

    always_ff @(posedge receive_clock) begin
      more_q    <= rel_more[s];
      payload_q <= {rel_dest[s], rel_event[s]};
    end

    assign receive_more[s]    = more_q;
    assign receive_payload[s] = payload_q;

  end

  // --------------------------------------------------------------------------
  // Lane binding
  // --------------------------------------------------------------------------

  // A slice stays bound to its lane while any of its releases is moving or
  // waits in that port, and while a chain is open, so one slice never has
  // releases on two lanes at once.

  logic [SLICE_COUNT-1:0]            in_port;
  logic [SLICE_COUNT-1:0]            bound;
  logic [SLICE_COUNT-1:0][LANES-1:0] lane_of;
  logic [LANES-1:0]                  locked;

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      in_port[s] = 1'b0;
      for (int l = 0; l < LANES; l++) begin
        in_port[s] = in_port[s] | (main_valid[l] & main_owner[l][s]) | (skid_valid[l] & skid_owner[l][s]);
      end
      bound[s]   = in_port[s] | moving[s] | chain_q[s];
      lane_of[s] = bound[s] ? lane_q[s] : target_q;
    end
    for (int l = 0; l < LANES; l++) begin
      locked[l] = 1'b0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        locked[l] = locked[l] | (chain_now[s] & lane_q[s][l]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lane grants
  // --------------------------------------------------------------------------

  logic [LANES-1:0]                  room;
  logic [LANES-1:0][SLICE_COUNT-1:0] candidate;
  logic [LANES-1:0][SLICE_COUNT-1:0] select_next;
  logic [SLICE_COUNT-1:0]            chosen;
  logic [SLICE_COUNT-1:0][LANES-1:0] chosen_lane;
  logic [SLICE_COUNT-1:0]            ready_next;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        candidate[l][s] = receive_next[s]
                        & (~drain_q[s] | chain_now[s])
                        & lane_of[s][l]
                        & (~locked[l] | chain_now[s]);
      end
    end
  end

  // Round robin per lane
  always_comb begin
    logic [SLICE_COUNT-1:0] masked;
    for (int l = 0; l < LANES; l++) begin
      masked = candidate[l] & mask_q[l];
      if (!room[l]) begin
        select_next[l] = '0;
      end else if (|masked) begin
        select_next[l] = first_slice(masked);
      end else begin
        select_next[l] = first_slice(candidate[l]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int l = 0; l < LANES; l++) begin
        chosen_lane[s][l] = select_next[l][s];
      end
      chosen[s]     = |chosen_lane[s];
      ready_next[s] = ~receive_next[s] | chosen[s];
    end
  end

  // --------------------------------------------------------------------------
  // Lane for the next idle slice
  // --------------------------------------------------------------------------

  // The target is registered, so two slices binding in consecutive cycles
  // could both pick it. The lane that may gain a slice this cycle is
  // therefore counted one higher. With at most nine such units over four
  // lanes, some lane always holds two or fewer.

  logic [LANES-1:0][3:0] load;
  logic [LANES-1:0]      load_zero;
  logic [LANES-1:0]      load_one;
  logic [LANES-1:0]      load_two;
  logic [LANES-1:0]      weight_zero;
  logic [LANES-1:0]      weight_one;
  logic [LANES-1:0]      weight_two;
  logic                  binding;
  logic [LANES-1:0]      target_next;

  always_comb begin
    logic [SLICE_COUNT-1:0] members;
    binding = |(~bound & receive_next & ~drain_q);
    for (int l = 0; l < LANES; l++) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        members[s] = bound[s] & lane_q[s][l];
      end
      load[l]        = count_ones(members);
      load_zero[l]   = (load[l] == 4'd0);
      load_one[l]    = (load[l] == 4'd1);
      load_two[l]    = (load[l] == 4'd2);
      weight_zero[l] = load_zero[l] & ~(binding & target_q[l]);
      weight_one[l]  = load_zero[l] | (load_one[l] & ~(binding & target_q[l]));
      weight_two[l]  = load_zero[l] | load_one[l] | (load_two[l] & ~(binding & target_q[l]));
    end
    if (|weight_zero) begin
      target_next = first_lane(weight_zero);
    end else if (|weight_one) begin
      target_next = first_lane(weight_one);
    end else begin
      target_next = first_lane(weight_two);
    end
  end

  // --------------------------------------------------------------------------
  // Moving a slice to an idle lane
  // --------------------------------------------------------------------------

  // With a lane idle and another shared by waiting slices, one of them gets
  // no grant until its releases have left the port; it is then unbound and
  // takes the least-loaded lane. A chain that opens in the cycle the move
  // starts is still served to its end, or it would hold the slice bound.

  logic                   idle_lane;
  logic [SLICE_COUNT-1:0] movable;
  logic                   drain_start;
  logic [SLICE_COUNT-1:0] drain_next;

  always_comb begin
    logic [SLICE_COUNT-1:0] first_movable;
    idle_lane = |load_zero;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      movable[s] = bound[s]
                 & ~chain_q[s]
                 & receive_valid_q[s]
                 & ~moving[s]
                 & |(lane_q[s] & ~(load_zero | load_one));
    end
    first_movable = first_slice(movable);
    drain_start   = idle_lane & ~(|drain_q) & (|movable);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      drain_next[s] = drain_q[s] ? bound[s] : (drain_start & first_movable[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      ready_q         <= '0;
      receive_valid_q <= '0;
      select_q        <= '0;
      mask_q          <= '0;
      lane_q          <= '0;
      chain_q         <= '0;
      drain_q         <= '0;
      target_q        <= LANES'(1);
    end else begin
      ready_q         <= ready_next;
      receive_valid_q <= receive_next;
      select_q        <= select_next;
      chain_q         <= chain_now;
      drain_q         <= drain_next;
      target_q        <= target_next;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (chosen[s]) begin
          lane_q[s] <= chosen_lane[s];
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (|select_next[l]) begin
          mask_q[l] <= slices_after(select_next[l]);
        end
      end
    end
  end

  assign rel_ready = ready_q;

  // --------------------------------------------------------------------------
  // Lanes and east port registers
  // --------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : g_lane

    logic                    lane_valid;
    logic [PAYLOAD_BITS-1:0] lane_payload;
    logic                    port_out;
    logic                    advance;
    logic [1:0]              fill;
    logic                    main_load;
    logic                    skid_load;
    logic                    main_clock;
    logic                    skid_clock;

    logic                    main_valid_q;
    logic [SLICE_COUNT-1:0]  main_owner_q;
    logic [PAYLOAD_BITS-1:0] main_payload_q;
    logic                    skid_valid_q;
    logic [SLICE_COUNT-1:0]  skid_owner_q;
    logic [PAYLOAD_BITS-1:0] skid_payload_q;

    // Lane select, one-hot from a register
    always_comb begin
      lane_payload = '0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (select_q[l][s]) begin
          lane_payload = lane_payload | receive_payload[s];
        end
      end
    end

    // The port must hold whatever the next cycle's move brings
    assign lane_valid = |select_q[l];
    assign port_out   = main_valid_q & port_ready[l];
    assign advance    = ~main_valid_q | port_out;
    assign fill       = {1'b0, main_valid_q} + {1'b0, skid_valid_q} + {1'b0, lane_valid};
    assign room[l]    = (fill <= 2'd1) | ((fill == 2'd2) & port_out);
    assign main_load  = advance & (skid_valid_q | lane_valid);
    assign skid_load  = lane_valid & (skid_valid_q | ~advance);

    always_ff @(posedge clk) begin
      if (in_reset) begin
        main_valid_q <= 1'b0;
        skid_valid_q <= 1'b0;
      end else if (advance) begin
        main_valid_q <= skid_valid_q | lane_valid;
        skid_valid_q <= skid_valid_q & lane_valid;
      end else begin
        skid_valid_q <= skid_valid_q | lane_valid;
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
      main_owner_q   <= skid_valid_q ? skid_owner_q : select_q[l];
      main_payload_q <= skid_valid_q ? skid_payload_q : lane_payload;
    end

    always_ff @(posedge skid_clock) begin
      skid_owner_q   <= select_q[l];
      skid_payload_q <= lane_payload;
    end

    assign main_valid[l]                 = main_valid_q;
    assign skid_valid[l]                 = skid_valid_q;
    assign main_owner[l]                 = main_owner_q;
    assign skid_owner[l]                 = skid_owner_q;
    assign port_valid[l]                 = main_valid_q;
    assign {port_dest[l], port_event[l]} = main_payload_q;

  end

endmodule
