// ============================================================================
// ore_frag_pool.sv    Fragment pool, free map and pool staging
// ============================================================================

module ore_frag_pool (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Fragment writes from the completion path
  input  logic         stage_valid,
  input  logic [7:0]   stage_index,
  input  logic [127:0] stage_word,
  output logic         stage_room,
  output logic         stage_tag,
  output logic [1:0]   written,

  // Entry allocated one beat ahead
  output logic         alloc_valid,
  output logic [7:0]   alloc_index,
  input  logic         alloc_take,

  // Chain reads from the release walk
  input  logic         follow_request,
  input  logic         read_request,
  input  logic         read_possible,
  input  logic [7:0]   read_address,
  input  logic         read_released,
  output logic [127:0] read_data,

  // Released entries
  output logic         freed,
  output logic [8:0]   free_count
);

  // --------------------------------------------------------------------------
  // Free map and allocation
  // --------------------------------------------------------------------------

  // Lowest set bit as a one-hot word and as an index
  function automatic logic [15:0] lowest_one (input logic [15:0] bits);
    logic [15:0] below;
    below = {bits[14:0], 1'b0};
    below = below | {below[14:0], 1'b0};
    below = below | {below[13:0], 2'b0};
    below = below | {below[11:0], 4'b0};
    below = below | {below[7:0], 8'b0};
    lowest_one = bits & ~below;
  endfunction

  function automatic logic [3:0] index_of (input logic [15:0] one_hot);
    index_of = 4'd0;
    for (int position = 0; position < 16; position++)
      if (one_hot[position])
        index_of = index_of | 4'(position);
  endfunction

  // The entry found in one cycle is held as the next candidate and leaves the
  // map at the following edge, which keeps the search off the map's own
  // update path.
  logic [15:0][15:0] free_map;
  logic [15:0][15:0] search_map;
  logic [15:0]       group_free;
  logic [15:0][3:0]  group_lowest;
  logic [15:0]       first_group_one;
  logic [7:0]        first_free;
  logic              any_free;
  logic              next_valid;
  logic [7:0]        next_index;
  logic              refill;
  logic              next_load;
  logic [7:0]        freed_index;

  always_comb begin
    for (int entry = 0; entry < 256; entry++)
      search_map[entry / 16][entry % 16] = free_map[entry / 16][entry % 16] & ~(next_valid & (next_index == 8'(entry)));
  end

  always_comb begin
    for (int group = 0; group < 16; group++) begin
      group_free[group]   = |search_map[group];
      group_lowest[group] = index_of(lowest_one(search_map[group]));
    end
  end

  assign first_group_one = lowest_one(group_free);

  always_comb begin
    first_free = 8'd0;
    for (int group = 0; group < 16; group++)
      if (first_group_one[group])
        first_free = first_free | {4'(group), group_lowest[group]};
  end

  assign any_free  = |group_free;
  assign refill    = ~alloc_valid | alloc_take;
  assign next_load = ~next_valid | refill;

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map    <= '1;
      alloc_valid <= 1'b0;
      alloc_index <= 8'd0;
      next_valid  <= 1'b0;
      next_index  <= 8'd0;
    end
    else begin
      for (int entry = 0; entry < 256; entry++) begin
        if (freed && freed_index == 8'(entry))
          free_map[entry / 16][entry % 16] <= 1'b1;
        else if (next_valid && next_index == 8'(entry))
          free_map[entry / 16][entry % 16] <= 1'b0;
      end
      if (refill) begin
        alloc_valid <= next_valid;
        alloc_index <= next_index;
      end
      if (next_load) begin
        next_valid <= any_free;
        next_index <= first_free;
      end
    end
  end

  // Released entries return one cycle after their read
  logic [7:0] sram_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      freed       <= 1'b0;
      freed_index <= 8'd0;
      free_count  <= 9'd256;
    end
    else begin
      freed       <= read_released;
      freed_index <= sram_address;
      free_count  <= free_count + {8'd0, freed} - {8'd0, alloc_take};
    end
  end

  // --------------------------------------------------------------------------
  // Pool staging, two entries
  // --------------------------------------------------------------------------

  logic [1:0]   entry_valid;
  logic [1:0]   entry_load;
  logic [7:0]   entry_index [2];
  logic [127:0] entry_word  [2];
  logic         read_pointer;
  logic         write_pointer;
  logic         write_go;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    logic         entry_clk;
    logic [7:0]   index_q;
    logic [127:0] word_q;

    assign entry_load[entry] = stage_valid & (write_pointer == 1'(entry));

    ore_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[entry]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      index_q <= stage_index;
      word_q  <= stage_word;
    end

    assign entry_index[entry] = index_q;
    assign entry_word[entry]  = word_q;
  end

  // The assertions are judged from the first reset on, since the state
  // before it is arbitrary. The flag loads nothing else, so synthesis
  // removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | reset;
  end

  // Enqueue only with room, allocate only a found entry
  assert property (@(posedge clk) disable iff (reset || !reset_seen) stage_valid |-> stage_room);
  assert property (@(posedge clk) disable iff (reset || !reset_seen) alloc_take |-> alloc_valid);

  // Chain reads take the pool first
  logic       chain_read;
  logic       write_sure;
  logic [1:0] written_late;

  assign chain_read = follow_request | read_request;
  assign stage_room = ~(&entry_valid);
  assign stage_tag  = write_pointer;
  assign write_go   = entry_valid[read_pointer] & ~chain_read;
  assign write_sure = entry_valid[read_pointer] & ~follow_request & ~read_possible;

  // Every chain read foreseen
  assert property (@(posedge clk) disable iff (reset || !reset_seen) read_request |-> read_possible);

  // Write notice per staging entry. A write that only a returning slot's
  // chain flag allows is announced a cycle late, which keeps that flag off
  // the banks and the completion path.
  always_comb begin
    for (int entry = 0; entry < 2; entry++)
      written[entry] = (write_sure & (read_pointer == 1'(entry))) | written_late[entry];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid   <= 2'b00;
      read_pointer  <= 1'b0;
      write_pointer <= 1'b0;
      written_late  <= 2'b00;
    end
    else begin
      for (int entry = 0; entry < 2; entry++)
        written_late[entry] <= write_go & ~write_sure & (read_pointer == 1'(entry));
      for (int entry = 0; entry < 2; entry++) begin
        if (entry_load[entry])
          entry_valid[entry] <= 1'b1;
        else if (write_go && read_pointer == 1'(entry))
          entry_valid[entry] <= 1'b0;
      end
      if (write_go)
        read_pointer <= ~read_pointer;
      if (stage_valid)
        write_pointer <= ~write_pointer;
    end
  end

  // --------------------------------------------------------------------------
  // SRAM
  // --------------------------------------------------------------------------

  // Next pointer field of a pool word
  localparam int POINTER_LSB = 104;

  logic       sram_enable;
  logic [7:0] other_address;

  // The next pointer in the read data enters at the last mux before the
  // macro, which keeps the loop from read data to address short.
  assign sram_enable   = chain_read | write_go;
  assign other_address = read_request ? read_address : entry_index[read_pointer];
  assign sram_address  = follow_request ? read_data[POINTER_LSB +: 8] : other_address;

  ore_sram_256x128 u_sram (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sram_enable),
    .write      (write_go),
    .address    (sram_address),
    .write_data (entry_word[read_pointer]),
    .read_data  (read_data)
  );

endmodule
