// ============================================================================
// ore_ready_table.sv    Ready bits and head-ready per queue
// ============================================================================

module ore_ready_table (
  input  logic             clk,
  input  logic             reset,

  // Slot writes, one per bank, at {queue, seq[5:2]}
  input  logic [3:0]       set_valid,
  input  logic [3:0][7:0]  set_address,

  // Heads, this cycle's pick and its late cancel
  input  logic [15:0][6:0] head,
  input  logic [15:0]      pick,
  input  logic             cancel,
  output logic [15:0]      head_ready,

  // Duplicate lookup
  input  logic [3:0]       lookup_queue,
  input  logic [5:0]       lookup_seq,
  output logic             lookup_ready
);

  logic [15:0][63:0] ready;
  logic [15:0]       next_ready;
  logic [15:0]       advance;

  assign advance = pick & {16{~cancel}};

  // --------------------------------------------------------------------------
  // Clear behind an advance
  // --------------------------------------------------------------------------

  // The bit of a released number is cleared one cycle late, which keeps the
  // late advance off the 1,024 bits. Only the first-beat lookup can see the
  // stale bit, and that number is no longer outstanding there. The number is
  // taken from the pick, so the cancel reaches the valid bit alone.
  logic       clear_valid;
  logic [3:0] clear_queue;
  logic [5:0] clear_seq;
  logic [3:0] pick_queue;
  logic [5:0] pick_seq;

  always_comb begin
    pick_queue = 4'd0;
    pick_seq   = 6'd0;
    for (int queue = 0; queue < 16; queue++) begin
      if (pick[queue]) begin
        pick_queue = pick_queue | 4'(queue);
        pick_seq   = pick_seq | head[queue][5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_valid <= 1'b0;
      clear_queue <= 4'd0;
      clear_seq   <= 6'd0;
    end
    else begin
      clear_valid <= (|pick) & ~cancel;
      clear_queue <= pick_queue;
      clear_seq   <= pick_seq;
    end
  end

  // --------------------------------------------------------------------------
  // Ready bits
  // --------------------------------------------------------------------------

  // Slot writes reach the array one cycle late to keep the late bank write
  // off its 1,024 bits. Both lookups add the write still held here.
  logic [3:0]      pending_valid;
  logic [3:0][7:0] pending_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid   <= 4'd0;
      pending_address <= '0;
    end
    else begin
      pending_valid   <= set_valid;
      pending_address <= set_address;
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 16; queue++) begin
      for (int seq = 0; seq < 64; seq++) begin
        if (reset)
          ready[queue][seq] <= 1'b0;
        else if (pending_valid[seq % 4] && pending_address[seq % 4] == {4'(queue), 4'(seq / 4)})
          ready[queue][seq] <= 1'b1;
        else if (clear_valid && clear_queue == 4'(queue) && clear_seq == 6'(seq))
          ready[queue][seq] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Head-ready and next-head-ready
  // --------------------------------------------------------------------------

  // Both bits follow the head as it stands after this cycle's advance and
  // take in a ready bit that is set in this cycle.
  function automatic logic set_at (
    input logic [3:0]      queue,
    input logic [5:0]      seq,
    input logic [3:0]      valid,
    input logic [3:0][7:0] address
  );
    set_at = valid[seq[1:0]] & (address[seq[1:0]] == {queue, seq[5:2]});
  endfunction

  assign lookup_ready = ready[lookup_queue][lookup_seq] | set_at(lookup_queue, lookup_seq, pending_valid, pending_address);

  logic [15:0][5:0] head_plus_one;
  logic [15:0][5:0] head_plus_two;
  logic [15:0]      second_ready;

  always_comb begin
    for (int queue = 0; queue < 16; queue++) begin
      head_plus_one[queue] = head[queue][5:0] + 6'd1;
      head_plus_two[queue] = head[queue][5:0] + 6'd2;
      second_ready[queue]  = ready[queue][head_plus_two[queue]] | set_at(4'(queue), head_plus_two[queue], pending_valid, pending_address);
    end
  end

  always_ff @(posedge clk) begin
    for (int queue = 0; queue < 16; queue++) begin
      if (reset) begin
        head_ready[queue] <= 1'b0;
        next_ready[queue] <= 1'b0;
      end
      else if (advance[queue]) begin
        head_ready[queue] <= next_ready[queue] | set_at(4'(queue), head_plus_one[queue], set_valid, set_address);
        next_ready[queue] <= second_ready[queue] | set_at(4'(queue), head_plus_two[queue], set_valid, set_address);
      end
      else begin
        head_ready[queue] <= head_ready[queue] | set_at(4'(queue), head[queue][5:0], set_valid, set_address);
        next_ready[queue] <= next_ready[queue] | set_at(4'(queue), head_plus_one[queue], set_valid, set_address);
      end
    end
  end

endmodule
