// ============================================================================
// ore_cmp_accept.sv    Completion beats, port contexts, protocol checks
// ============================================================================

module ore_cmp_accept (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Beat at the front of the slice input buffer
  input  logic              front_valid,
  input  logic [1:0]        front_port,
  input  logic [3:0]        front_queue,
  input  logic [5:0]        front_seq,
  input  logic [95:0]       front_event,
  input  logic [7:0]        front_dest,
  input  logic              front_first,
  input  logic              front_last,
  output logic              front_take,

  // Window and received state of the front beat's number
  input  logic [15:0][6:0]  head,
  input  logic [15:0][6:0]  tail,
  input  logic              lookup_ready,
  input  logic [3:0]        lookup_staged,

  // Adopted fragment reservation
  input  logic [2:0]        reserve,

  // Slot writes
  output logic [3:0]        slot_valid,
  output logic [7:0]        slot_address,
  output logic [127:0]      slot_word,
  output logic              slot_wait,
  output logic              slot_tag,
  input  logic [3:0]        slot_room,

  // Fragment writes
  output logic              fragment_valid,
  output logic [7:0]        fragment_index,
  output logic [127:0]      fragment_word,
  input  logic              fragment_room,
  input  logic              fragment_tag,
  input  logic [1:0]        pool_written,

  // Fragment allocation
  input  logic              alloc_valid,
  input  logic [7:0]        alloc_index,
  output logic              alloc_take,

  // Completion closed, unused credits returned
  output logic              close_valid,
  output logic [2:0]        close_return,

  output logic              protocol_error
);

  // Event, destination, pointer, chain flag and odd byte parity
  function automatic logic [127:0] encode_word (
    input logic [95:0] event_bits,
    input logic [7:0]  dest,
    input logic [7:0]  pointer,
    input logic        flag
  );
    logic [112:0] data;
    logic [14:0]  parity;
    data = {flag, pointer, dest, event_bits};
    for (int byte_index = 0; byte_index < 14; byte_index++)
      parity[byte_index] = ~^data[8 * byte_index +: 8];
    parity[14] = ~flag;
    encode_word = {parity, data};
  endfunction

  // --------------------------------------------------------------------------
  // Port contexts
  // --------------------------------------------------------------------------

  logic [3:0]       context_open;
  logic [3:0]       context_truncated;
  logic [3:0]       context_discarding;
  logic [3:0][3:0]  context_queue;
  logic [3:0][5:0]  context_seq;
  logic [3:0][2:0]  context_kept;
  logic [3:0][7:0]  context_first_index;
  logic [3:0][7:0]  context_next_index;
  logic [3:0]       context_pending;
  logic [3:0]       context_tag;
  logic [3:0][95:0] context_event;
  logic [3:0][7:0]  context_dest;

  // --------------------------------------------------------------------------
  // Front beat lookups
  // --------------------------------------------------------------------------

  logic [6:0] front_head;
  logic [6:0] front_tail;
  logic [5:0] front_distance;
  logic [5:0] front_count;
  logic       front_full;
  logic       front_outstanding;
  logic       front_open_match;
  logic       front_received;
  logic       front_follows;

  logic       beat_valid;
  logic [1:0] beat_port;
  logic [3:0] beat_queue;
  logic [5:0] beat_seq;
  logic       beat_first;
  logic       beat_last;

  // Outstanding numbers, all of them in a full window
  assign front_head        = head[front_queue];
  assign front_tail        = tail[front_queue];
  assign front_distance    = front_seq - front_head[5:0];
  assign front_count       = front_tail[5:0] - front_head[5:0];
  assign front_full        = (front_tail ^ front_head) == 7'b100_0000;
  assign front_outstanding = front_full | (front_distance < front_count);

  always_comb begin
    front_open_match = 1'b0;
    for (int port = 0; port < 4; port++)
      front_open_match = front_open_match | (context_open[port] & (context_queue[port] == front_queue) & (context_seq[port] == front_seq));
  end

  assign front_received = lookup_ready | lookup_staged[front_seq[1:0]] | front_open_match;

  // The beat now in stage B is not yet in the lookups
  assign front_follows = beat_valid & beat_first & (beat_queue == front_queue) & (beat_seq == front_seq);

  // --------------------------------------------------------------------------
  // Stage B register
  // --------------------------------------------------------------------------

  logic        beat_outstanding;
  logic        beat_received;
  logic        beat_follows;
  logic        previous_kept_first;
  logic        beat_clk;
  logic [95:0] beat_event;
  logic [7:0]  beat_dest;
  logic        proceed;
  logic        keep_first;

  assign front_take = front_valid & (~beat_valid | proceed);

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid          <= 1'b0;
      beat_port           <= 2'd0;
      beat_queue          <= 4'd0;
      beat_seq            <= 6'd0;
      beat_first          <= 1'b0;
      beat_last           <= 1'b0;
      beat_outstanding    <= 1'b0;
      beat_received       <= 1'b0;
      beat_follows        <= 1'b0;
      previous_kept_first <= 1'b0;
    end
    else begin
      beat_valid <= front_take | (beat_valid & ~proceed);
      if (front_take) begin
        beat_port           <= front_port;
        beat_queue          <= front_queue;
        beat_seq            <= front_seq;
        beat_first          <= front_first;
        beat_last           <= front_last;
        beat_outstanding    <= front_outstanding;
        beat_received       <= front_received;
        beat_follows        <= front_follows;
        previous_kept_first <= proceed & keep_first;
      end
    end
  end

  ore_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (front_take),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_event <= front_event;
    beat_dest  <= front_dest;
  end

  // --------------------------------------------------------------------------
  // Protocol checks
  // --------------------------------------------------------------------------

  logic       open;
  logic       truncated;
  logic       discarding;
  logic [2:0] kept;
  logic       duplicate;
  logic       keep_fragment;
  logic       close_context;
  logic       single_beat;
  logic [2:0] fragment_number;
  logic       fragment_link;
  logic [2:0] final_kept;
  logic       needs_slot;
  logic [1:0] slot_bank;
  logic       needs_alloc;
  logic       stall;
  logic       pool_match;

  assign open       = context_open[beat_port];
  assign truncated  = context_truncated[beat_port];
  assign discarding = context_discarding[beat_port];
  assign kept       = context_kept[beat_port];
  assign pool_match = pool_written[context_tag[beat_port]];

  // Received earlier, or kept as the first beat just ahead of this one
  assign duplicate = beat_received | (beat_follows & previous_kept_first);

  // Kept beats, all others are discarded and counted
  assign keep_first    = beat_first & ~open & beat_outstanding & ~duplicate;
  assign keep_fragment = ~beat_first & open & ~truncated & ~discarding;
  assign close_context = ~beat_first & open & beat_last & ~discarding;
  assign single_beat   = keep_first & beat_last;

  // The last permitted fragment ends the chain
  assign fragment_number = kept + 3'd1;
  assign fragment_link   = ~beat_last & (fragment_number != reserve);
  assign final_kept      = beat_first ? 3'd0 : (keep_fragment ? fragment_number : kept);

  assign needs_slot  = single_beat | close_context;
  assign slot_bank   = beat_first ? beat_seq[1:0] : context_seq[beat_port][1:0];
  assign needs_alloc = (keep_first & ~beat_last & (reserve != 3'd0)) | (keep_fragment & fragment_link);

  // Only a write holds the beat back, never a discard
  assign stall   = (needs_slot & ~slot_room[slot_bank]) | (keep_fragment & ~fragment_room) | (needs_alloc & ~alloc_valid);
  assign proceed = beat_valid & ~stall;

  // --------------------------------------------------------------------------
  // Slot and fragment writes
  // --------------------------------------------------------------------------

  logic [95:0] slot_event;
  logic [7:0]  slot_dest;
  logic [7:0]  slot_pointer;
  logic        slot_flag;

  assign slot_event   = beat_first ? beat_event : context_event[beat_port];
  assign slot_dest    = beat_first ? beat_dest : context_dest[beat_port];
  assign slot_pointer = beat_first ? 8'd0 : context_first_index[beat_port];
  assign slot_flag    = ~beat_first & (final_kept != 3'd0);
  assign slot_address = beat_first ? {beat_queue, beat_seq[5:2]} : {context_queue[beat_port], context_seq[beat_port][5:2]};
  assign slot_word    = encode_word(slot_event, slot_dest, slot_pointer, slot_flag);

  // A closing slot waits for the last fragment still in pool staging
  assign slot_wait = ~beat_first & (keep_fragment | (context_pending[beat_port] & ~pool_match));
  assign slot_tag  = keep_fragment ? fragment_tag : context_tag[beat_port];

  always_comb begin
    for (int bank = 0; bank < 4; bank++)
      slot_valid[bank] = proceed & needs_slot & (slot_bank == 2'(bank));
  end

  assign fragment_valid = proceed & keep_fragment;
  assign fragment_index = context_next_index[beat_port];
  assign fragment_word  = encode_word(beat_event, beat_dest, fragment_link ? alloc_index : 8'd0, fragment_link);
  assign alloc_take     = proceed & needs_alloc;

  assign close_valid    = proceed & needs_slot;
  assign close_return   = reserve - final_kept;
  assign protocol_error = proceed & ~keep_first & ~keep_fragment;

  // --------------------------------------------------------------------------
  // Context updates
  // --------------------------------------------------------------------------

  for (genvar port = 0; port < 4; port++) begin : g_context
    logic        selected;
    logic        opening;
    logic        context_clk;
    logic [95:0] event_q;
    logic [7:0]  dest_q;

    assign selected = proceed & (beat_port == 2'(port));
    assign opening  = selected & keep_first & ~beat_last;

    always_ff @(posedge clk) begin
      if (reset) begin
        context_open[port]        <= 1'b0;
        context_truncated[port]   <= 1'b0;
        context_queue[port]       <= 4'd0;
        context_seq[port]         <= 6'd0;
        context_kept[port]        <= 3'd0;
        context_first_index[port] <= 8'd0;
        context_next_index[port]  <= 8'd0;
        context_pending[port]     <= 1'b0;
        context_tag[port]         <= 1'b0;
      end
      else if (opening) begin
        context_open[port]        <= 1'b1;
        context_truncated[port]   <= reserve == 3'd0;
        context_queue[port]       <= beat_queue;
        context_seq[port]         <= beat_seq;
        context_kept[port]        <= 3'd0;
        context_first_index[port] <= alloc_index;
        context_next_index[port]  <= alloc_index;
        context_pending[port]     <= 1'b0;
      end
      else if (selected && keep_fragment) begin
        context_open[port]      <= ~beat_last;
        context_truncated[port] <= ~beat_last & ~fragment_link;
        context_kept[port]      <= fragment_number;
        context_pending[port]   <= 1'b1;
        context_tag[port]       <= fragment_tag;
        if (fragment_link)
          context_next_index[port] <= alloc_index;
      end
      else begin
        if (selected && close_context)
          context_open[port] <= 1'b0;
        if (pool_written[context_tag[port]])
          context_pending[port] <= 1'b0;
      end
    end

    // Drop the further beats of a first beat refused on an open port, up to
    // its last beat. They would otherwise join the open chain and close it early.
    always_ff @(posedge clk) begin
      if (reset)
        context_discarding[port] <= 1'b0;
      else if (selected && beat_first && open && !beat_last)
        context_discarding[port] <= 1'b1;
      else if (selected && !beat_first && beat_last)
        context_discarding[port] <= 1'b0;
    end

    ore_clock_gate u_gate (
      .clk       (clk),
      .enable    (opening),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (context_clk)
    );

    always_ff @(posedge context_clk) begin
      event_q <= beat_event;
      dest_q  <= beat_dest;
    end

    assign context_event[port] = event_q;
    assign context_dest[port]  = dest_q;
  end

endmodule
