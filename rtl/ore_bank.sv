// ============================================================================
// ore_bank.sv    Slot bank with write staging
// ============================================================================

module ore_bank #(
  parameter int STAGE_DEPTH = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Slot writes from the completion path
  input  logic         stage_valid,
  input  logic [7:0]   stage_address,
  input  logic [127:0] stage_word,
  input  logic         stage_wait,
  input  logic         stage_tag,
  output logic         stage_room,
  output logic         write_forced,

  // Pool write notice, one bit per pool staging entry
  input  logic [1:0]   pool_written,

  // Release reads
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic [127:0] read_data,

  // Duplicate lookup
  input  logic [7:0]   lookup_address,
  output logic         lookup_hit,

  // Slot written, sets its ready bit
  output logic         written,
  output logic [7:0]   written_address
);

  // Depth 2 to 4
  localparam int POINTER_BITS = (STAGE_DEPTH > 2) ? 2 : 1;

  // --------------------------------------------------------------------------
  // Staging entries
  // --------------------------------------------------------------------------

  logic [STAGE_DEPTH-1:0]  entry_valid;
  logic [STAGE_DEPTH-1:0]  entry_wait;
  logic [STAGE_DEPTH-1:0]  entry_tag;
  logic [STAGE_DEPTH-1:0]  entry_load;
  logic [7:0]              entry_address [STAGE_DEPTH];
  logic [127:0]            entry_word    [STAGE_DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic                    head_writable;
  logic                    write_go;

  for (genvar entry = 0; entry < STAGE_DEPTH; entry++) begin : g_entry
    logic         entry_clk;
    logic [7:0]   address_q;
    logic [127:0] word_q;
    logic         tag_q;

    assign entry_load[entry] = stage_valid & (write_pointer == POINTER_BITS'(entry));

    ore_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      address_q <= stage_address;
      word_q    <= stage_word;
      tag_q     <= stage_tag;
    end

    assign entry_address[entry] = address_q;
    assign entry_word[entry]    = word_q;
    assign entry_tag[entry]     = tag_q;
  end

  // --------------------------------------------------------------------------
  // Occupancy and pool wait
  // --------------------------------------------------------------------------

  // Oldest entry, one pointer value unused at depth 3
  logic         head_valid;
  logic         head_wait;
  logic [7:0]   head_address;
  logic [127:0] head_word;

  always_comb begin
    head_valid   = 1'b0;
    head_wait    = 1'b0;
    head_address = 8'd0;
    head_word    = 128'd0;
    for (int entry = 0; entry < STAGE_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry)) begin
        head_valid   = entry_valid[entry];
        head_wait    = entry_wait[entry];
        head_address = entry_address[entry];
        head_word    = entry_word[entry];
      end
    end
  end

  assign head_writable = head_valid & ~head_wait;
  assign write_go      = head_writable & ~read_request;

  // Next state, formed for both outcomes of this cycle's write, which is
  // known late because it yields to the release read
  logic [STAGE_DEPTH-1:0]  valid_held;
  logic [STAGE_DEPTH-1:0]  valid_written;
  logic [STAGE_DEPTH-1:0]  wait_next;
  logic [POINTER_BITS-1:0] read_after;
  logic [POINTER_BITS-1:0] write_next;
  logic                    writable_held;
  logic                    writable_written;

  assign read_after = (read_pointer == POINTER_BITS'(STAGE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign write_next = stage_valid ? ((write_pointer == POINTER_BITS'(STAGE_DEPTH - 1)) ? '0 : write_pointer + 1'b1) : write_pointer;

  always_comb begin
    for (int entry = 0; entry < STAGE_DEPTH; entry++) begin
      valid_held[entry]    = entry_valid[entry] | entry_load[entry];
      valid_written[entry] = (entry_valid[entry] & (read_pointer != POINTER_BITS'(entry))) | entry_load[entry];
      if (entry_load[entry])
        wait_next[entry] = stage_wait;
      else
        wait_next[entry] = entry_wait[entry] & ~pool_written[entry_tag[entry]];
    end
    writable_held    = 1'b0;
    writable_written = 1'b0;
    for (int entry = 0; entry < STAGE_DEPTH; entry++) begin
      if (read_pointer == POINTER_BITS'(entry))
        writable_held = valid_held[entry] & ~wait_next[entry];
      if (read_after == POINTER_BITS'(entry))
        writable_written = valid_written[entry] & ~wait_next[entry];
    end
  end

  // Room and the forced write are registered from the next state, so the
  // release walk and the completion path see them at the clock edge.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= '0;
      entry_wait    <= '0;
      read_pointer  <= '0;
      write_pointer <= '0;
      write_forced  <= 1'b0;
      stage_room    <= 1'b0;
    end
    else begin
      entry_valid   <= write_go ? valid_written : valid_held;
      entry_wait    <= wait_next;
      read_pointer  <= write_go ? read_after : read_pointer;
      write_pointer <= write_next;
      write_forced  <= write_go ? (&valid_written) & writable_written : (&valid_held) & writable_held;
      stage_room    <= write_go ? ~(&valid_written) | writable_written : ~(&valid_held) | writable_held;
    end
  end

  // The assertions are judged from the first reset on, since the state
  // before it is arbitrary. The flag loads nothing else, so synthesis
  // removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | reset;
  end

  // Enqueue only with room
  assert property (@(posedge clk) disable iff (reset || !reset_seen) stage_valid |-> stage_room);

  // --------------------------------------------------------------------------
  // Duplicate lookup
  // --------------------------------------------------------------------------

  always_comb begin
    lookup_hit = 1'b0;
    for (int entry = 0; entry < STAGE_DEPTH; entry++)
      lookup_hit = lookup_hit | (entry_valid[entry] & (entry_address[entry] == lookup_address));
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  logic       sram_enable;
  logic [7:0] sram_address;

  assign sram_enable     = read_request | write_go;
  assign sram_address    = read_request ? read_address : head_address;
  assign written         = write_go;
  assign written_address = head_address;

  ore_sram_256x128 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (write_go),
    .address    (sram_address),
    .write_data (head_word),
    .read_data  (read_data)
  );

endmodule
