// ============================================================================
// ore_release_walk.sv    Head pointers, queue pick, chain walk, release buffer
// ============================================================================

module ore_release_walk (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Queue state
  input  logic [15:0]       head_ready,
  output logic [15:0][6:0]  head,
  output logic [15:0]       pick,
  output logic              cancel,

  // Slot banks
  input  logic [3:0]        bank_forced,
  output logic [3:0]        bank_read,
  output logic [7:0]        bank_address,
  input  logic [3:0][127:0] bank_data,

  // Fragment pool
  output logic              pool_follow,
  output logic              pool_read,
  output logic              pool_read_possible,
  output logic [7:0]        pool_address,
  output logic              pool_released,
  input  logic [127:0]      pool_data,

  // Release port
  output logic              rel_valid,
  input  logic              rel_ready,
  output logic [95:0]       rel_event,
  output logic [7:0]        rel_dest,
  output logic              rel_more,

  output logic              parity_error
);

  // Word layout
  localparam int DEST_LSB      = 96;
  localparam int POINTER_LSB   = 104;
  localparam int FLAG_BIT      = 112;
  localparam int PARITY_LSB    = 113;
  localparam int MAX_FRAGMENTS = 7;

  // --------------------------------------------------------------------------
  // Returned read data
  // --------------------------------------------------------------------------

  logic         return_valid;
  logic         return_from_pool;
  logic [1:0]   return_bank;
  logic [2:0]   return_count;
  logic [127:0] return_word;
  logic [7:0]   return_pointer;
  logic [14:0]  byte_error;
  logic         pointer_good;
  logic         chain_continues;

  assign return_word    = return_from_pool ? pool_data : bank_data[return_bank];
  assign return_pointer = return_word[FLAG_BIT - 1:POINTER_LSB];

  always_comb begin
    for (int byte_index = 0; byte_index < 14; byte_index++)
      byte_error[byte_index] = ~^{return_word[PARITY_LSB + byte_index], return_word[8 * byte_index +: 8]};
    byte_error[14] = ~^{return_word[PARITY_LSB + 14], return_word[FLAG_BIT]};
  end

  // A bad pointer or flag ends the chain after this part. The test feeds
  // registers only, never a read enable or the pick.
  assign pointer_good    = ~byte_error[13] & ~byte_error[14];
  assign chain_continues = return_valid & return_word[FLAG_BIT] & pointer_good & (return_count != 3'(MAX_FRAGMENTS));
  assign parity_error    = return_valid & (|byte_error);

  // --------------------------------------------------------------------------
  // Release buffer
  // --------------------------------------------------------------------------

  // Three entries, the first drives the port
  logic [2:0]       buffer_valid;
  logic [2:0][95:0] buffer_event;
  logic [2:0][7:0]  buffer_dest;
  logic [2:0]       buffer_more;
  logic [1:0]       buffer_count;
  logic [1:0]       buffer_target;
  logic             buffer_pop;
  logic             read_room;
  logic [2:0]       buffer_from_above;
  logic [2:0]       buffer_from_return;
  logic [2:0]       buffer_load;

  assign buffer_count  = 2'(buffer_valid[0]) + 2'(buffer_valid[1]) + 2'(buffer_valid[2]);
  assign buffer_pop    = buffer_valid[0] & rel_ready;
  assign buffer_target = buffer_count - 2'(buffer_pop);

  // Reads are issued only with room for every read in flight
  assign read_room = (3'(buffer_count) + 3'(return_valid)) <= 3'd2;

  for (genvar entry = 0; entry < 3; entry++) begin : g_buffer
    logic        entry_clk;
    logic [95:0] event_q;
    logic [7:0]  dest_q;
    logic [95:0] above_event;
    logic [7:0]  above_dest;
    logic        above_more;
    logic        above_valid;

    if (entry < 2) begin : g_shift
      assign above_valid              = buffer_valid[entry + 1];
      assign buffer_from_above[entry] = buffer_pop & above_valid;
      assign above_event              = buffer_event[entry + 1];
      assign above_dest               = buffer_dest[entry + 1];
      assign above_more               = buffer_more[entry + 1];
    end
    else begin : g_top
      assign above_valid              = 1'b0;
      assign buffer_from_above[entry] = 1'b0;
      assign above_event              = 96'd0;
      assign above_dest               = 8'd0;
      assign above_more               = 1'b0;
    end

    assign buffer_from_return[entry] = return_valid & (buffer_target == 2'(entry));
    assign buffer_load[entry]        = buffer_from_above[entry] | buffer_from_return[entry];

    ore_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_load[entry]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    // An entry with a valid entry above it only loads on a pop, so the
    // registered valid bit selects the source and the port's ready only
    // reaches the clock gate.
    always_ff @(posedge entry_clk) begin
      if (above_valid) begin
        event_q <= above_event;
        dest_q  <= above_dest;
      end
      else begin
        event_q <= return_word[DEST_LSB - 1:0];
        dest_q  <= return_word[POINTER_LSB - 1:DEST_LSB];
      end
    end

    assign buffer_event[entry] = event_q;
    assign buffer_dest[entry]  = dest_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        buffer_valid[entry] <= 1'b0;
        buffer_more[entry]  <= 1'b0;
      end
      else begin
        buffer_valid[entry] <= (2'(entry) < buffer_target) | buffer_from_return[entry];
        if (buffer_load[entry])
          buffer_more[entry] <= above_valid ? above_more : chain_continues;
      end
    end
  end

  // The assertions are judged from the first reset on, since the state
  // before it is arbitrary. The flag loads nothing else, so synthesis
  // removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | reset;
  end

  // Returned data always finds a free entry
  assert property (@(posedge clk) disable iff (reset || !reset_seen) return_valid |-> buffer_target != 2'd3);

  assign rel_valid = buffer_valid[0];
  assign rel_event = buffer_event[0];
  assign rel_dest  = buffer_dest[0];
  assign rel_more  = buffer_more[0];

  // --------------------------------------------------------------------------
  // Chain walk
  // --------------------------------------------------------------------------

  logic       slot_return;
  logic       chain_open;
  logic       slot_chained;
  logic       paused;
  logic [7:0] pause_pointer;
  logic [2:0] pause_count;
  logic [2:0] chain_count;

  // Returning slot, or fragment that may link on
  assign slot_return = return_valid & ~return_from_pool;
  assign chain_open  = return_valid & return_from_pool & (return_count != 3'(MAX_FRAGMENTS));

  // Only the raw chain flag of a returning slot is used in its own cycle. It
  // starts the first pool read and cancels the pick, and a bad pointer found
  // by the registered test then drops that read.
  assign slot_chained = slot_return & bank_data[return_bank][FLAG_BIT];

  // Every returning fragment is followed by a read at its next pointer,
  // decided from registers alone, so the pool data reaches nothing but the
  // pool address. The read counts only if the fragment links on. At the end
  // of a chain it is wasted, and a pool write waits a cycle.
  assign pool_follow        = chain_open & read_room;
  assign pool_read          = (slot_chained | paused) & read_room;
  assign pool_read_possible = (slot_return | paused) & read_room;
  assign pool_address       = paused ? pause_pointer : bank_data[return_bank][FLAG_BIT - 1:POINTER_LSB];
  assign pool_released      = (chain_continues | paused) & read_room;
  assign chain_count        = chain_continues ? return_count + 3'd1 : pause_count;

  // After a pause the chain resumes from the captured pointer
  always_ff @(posedge clk) begin
    if (reset) begin
      paused        <= 1'b0;
      pause_pointer <= 8'd0;
      pause_count   <= 3'd0;
    end
    else begin
      paused <= (chain_continues | paused) & ~read_room;
      if (chain_continues) begin
        pause_pointer <= return_pointer;
        pause_count   <= chain_count;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Queue pick
  // --------------------------------------------------------------------------

  // Per position, whether any lower bit is set
  function automatic logic [15:0] any_below (input logic [14:0] lower);
    logic [15:0] below;
    below = {lower, 1'b0};
    below = below | {below[14:0], 1'b0};
    below = below | {below[13:0], 2'b0};
    below = below | {below[11:0], 4'b0};
    below = below | {below[7:0], 8'b0};
    any_below = below;
  endfunction

  logic [15:0] eligible;
  logic [15:0] priority_mask;
  logic [15:0] higher;
  logic [15:0] advance;
  logic        picked;
  logic        advanced;
  logic [1:0]  pick_bank;

  // No pick while a returning fragment may link on, since that is known only
  // at the next edge. This costs one cycle after a chain of fewer than seven
  // fragments.
  always_comb begin
    for (int queue = 0; queue < 16; queue++)
      eligible[queue] = head_ready[queue] & ~bank_forced[head[queue][1:0]] & read_room & ~paused & ~chain_open;
  end

  assign higher = eligible & priority_mask;
  assign pick   = (|higher) ? higher & ~any_below(higher[14:0]) : eligible & ~any_below(eligible[14:0]);
  assign picked = |eligible;

  // The bank read goes out even when the pick is cancelled. Its data is then
  // not used.
  always_comb begin
    bank_read    = 4'd0;
    bank_address = 8'd0;
    pick_bank    = 2'd0;
    for (int queue = 0; queue < 16; queue++) begin
      if (pick[queue]) begin
        bank_read[head[queue][1:0]] = 1'b1;
        bank_address = bank_address | {4'(queue), head[queue][5:2]};
        pick_bank    = pick_bank | head[queue][1:0];
      end
    end
  end

  // A slot that starts a chain cancels this cycle's pick
  assign cancel   = slot_chained;
  assign advanced = picked & ~cancel;
  assign advance  = pick & {16{~cancel}};

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 16; queue++) begin
      if (reset)
        head[queue] <= 7'd0;
      else if (advance[queue])
        head[queue] <= head[queue] + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      priority_mask <= '1;
    else if (advanced)
      priority_mask <= any_below(pick[14:0]);
  end

  // --------------------------------------------------------------------------
  // Read in flight
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid     <= 1'b0;
      return_from_pool <= 1'b0;
      return_bank      <= 2'd0;
      return_count     <= 3'd0;
    end
    else begin
      return_valid     <= advanced | pool_released;
      return_from_pool <= pool_released;
      return_bank      <= pick_bank;
      return_count     <= pool_released ? chain_count : 3'd0;
    end
  end

endmodule
