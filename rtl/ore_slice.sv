// ============================================================================
// ore_slice.sv    Ordered-release slice of sixteen queues
// ============================================================================

module ore_slice
  import ore_pkg::*;
#(
  // Staging entries per bank, 2 to 4
  parameter int STAGE_DEPTH = 4
) (
  input  logic                        clk,
  input  logic                        core_reset,
  input  logic                        scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out,
  input  logic [RESERVE_BITS-1:0]     frag_reserve,

  input  logic                        req_valid,
  input  logic [LOCAL_QUEUE_BITS-1:0] req_queue,
  output logic                        req_ready,
  output logic                        gnt_valid,
  output logic [SEQ_BITS-1:0]         gnt_num,
  input  logic                        gnt_ready,

  input  logic                        beat_valid,
  output logic                        beat_ready,
  input  logic [PORT_BITS-1:0]        beat_port,
  input  logic [LOCAL_QUEUE_BITS-1:0] beat_queue,
  input  logic [SEQ_BITS-1:0]         beat_seq,
  input  logic [EVENT_BITS-1:0]       beat_event,
  input  logic [DEST_BITS-1:0]        beat_dest,
  input  logic                        beat_first,
  input  logic                        beat_last,

  output logic                        rel_valid,
  input  logic                        rel_ready,
  output logic [EVENT_BITS-1:0]       rel_event,
  output logic [DEST_BITS-1:0]        rel_dest,
  output logic                        rel_more,

  output logic                        stat_protocol_error,
  output logic                        stat_parity_error,
  output logic                        stat_reserve_pending,
  output logic [POOL_COUNT_BITS-1:0]  stat_pool_free,
  output logic [POOL_COUNT_BITS-1:0]  stat_credits_free
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Reset and configuration registers
  // --------------------------------------------------------------------------

  logic       reset;
  logic [2:0] reserve_request;

  always_ff @(posedge clk) begin
    reset <= core_reset;
  end

  always_ff @(posedge clk) begin
    if (reset)
      reserve_request <= 3'(RESERVE_RESET);
    else
      reserve_request <= frag_reserve;
  end

  // --------------------------------------------------------------------------
  // Request input buffer
  // --------------------------------------------------------------------------

  logic       request_front_valid;
  logic       request_spare_valid;
  logic [3:0] request_front_queue;
  logic [3:0] request_spare_queue;
  logic       request_arrive;
  logic       request_taken;
  logic       request_front_kept;
  logic       request_spare_next;

  assign request_arrive     = req_valid & req_ready;
  assign request_front_kept = request_front_valid & ~request_taken;
  assign request_spare_next = (request_spare_valid & ~request_taken) | (request_arrive & (request_front_kept | request_spare_valid));

  always_ff @(posedge clk) begin
    if (reset) begin
      request_front_valid <= 1'b0;
      request_spare_valid <= 1'b0;
      request_front_queue <= 4'd0;
      request_spare_queue <= 4'd0;
      req_ready           <= 1'b0;
    end
    else begin
      request_front_valid <= request_front_kept | request_spare_valid | request_arrive;
      request_spare_valid <= request_spare_next;
      req_ready           <= ~request_spare_next;
      if (request_taken && request_spare_valid)
        request_front_queue <= request_spare_queue;
      else if (request_arrive && !request_front_kept)
        request_front_queue <= req_queue;
      if (request_arrive)
        request_spare_queue <= req_queue;
    end
  end

  // --------------------------------------------------------------------------
  // Beat input buffer
  // --------------------------------------------------------------------------

  localparam int BEAT_BITS = PORT_BITS + LOCAL_QUEUE_BITS + SEQ_BITS + 2 + DEST_BITS + EVENT_BITS;

  logic                 front_valid;
  logic                 spare_valid;
  logic [BEAT_BITS-1:0] front_word;
  logic [BEAT_BITS-1:0] spare_word;
  logic [BEAT_BITS-1:0] arriving_word;
  logic                 beat_arrive;
  logic                 front_take;
  logic                 front_from_spare;
  logic                 front_load;
  logic                 spare_load;
  logic                 spare_next;
  logic                 front_clk;
  logic                 spare_clk;

  assign arriving_word    = {beat_port, beat_queue, beat_seq, beat_first, beat_last, beat_dest, beat_event};
  assign beat_arrive      = beat_valid & beat_ready;
  assign front_from_spare = front_take & spare_valid;
  assign front_load       = front_from_spare | (beat_arrive & (~front_valid | front_take));
  assign spare_load       = beat_arrive & ((front_valid & ~front_take) | spare_valid);
  assign spare_next       = spare_load | (spare_valid & ~front_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      front_valid <= 1'b0;
      spare_valid <= 1'b0;
      beat_ready  <= 1'b0;
    end
    else begin
      front_valid <= (front_valid & ~front_take) | spare_valid | beat_arrive;
      spare_valid <= spare_next;
      beat_ready  <= ~spare_next;
    end
  end

  ore_clock_gate u_front_gate (
    .clk       (clk),
    .enable    (front_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  ore_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (spare_clk)
  );

  always_ff @(posedge front_clk) begin
    front_word <= front_from_spare ? spare_word : arriving_word;
  end

  always_ff @(posedge spare_clk) begin
    spare_word <= arriving_word;
  end

  // --------------------------------------------------------------------------
  // Units
  // --------------------------------------------------------------------------

  logic [15:0][6:0]  head;
  logic [15:0]       pick;
  logic              cancel;
  logic [15:0]       head_ready;
  logic [15:0][6:0]  tail;
  logic [2:0]        reserve;
  logic              reserve_pending;
  logic              close_valid;
  logic [2:0]        close_return;
  logic              lookup_ready;
  logic [3:0]        lookup_staged;
  logic [7:0]        lookup_address;
  logic [3:0]        slot_valid;
  logic [7:0]        slot_address;
  logic [127:0]      slot_word;
  logic              slot_wait;
  logic              slot_tag;
  logic [3:0]        slot_room;
  logic [3:0]        bank_forced;
  logic [3:0]        bank_read;
  logic [7:0]        bank_address;
  logic [3:0][127:0] bank_data;
  logic [3:0]        bank_written;
  logic [3:0][7:0]   bank_written_address;
  logic              fragment_valid;
  logic [7:0]        fragment_index;
  logic [127:0]      fragment_word;
  logic              fragment_room;
  logic              fragment_tag;
  logic [1:0]        pool_written;
  logic              alloc_valid;
  logic [7:0]        alloc_index;
  logic              alloc_take;
  logic              pool_follow;
  logic              pool_read;
  logic              pool_read_possible;
  logic [7:0]        pool_address;
  logic              pool_released;
  logic [127:0]      pool_data;
  logic              fragment_freed;
  logic              protocol_error;
  logic              parity_error;

  ore_seq_alloc u_seq_alloc (
    .clk             (clk),
    .reset           (reset),
    .request_valid   (request_front_valid),
    .request_queue   (request_front_queue),
    .request_taken   (request_taken),
    .gnt_valid       (gnt_valid),
    .gnt_num         (gnt_num),
    .gnt_ready       (gnt_ready),
    .reserve_request (reserve_request),
    .reserve         (reserve),
    .reserve_pending (reserve_pending),
    .head            (head),
    .tail            (tail),
    .close_valid     (close_valid),
    .close_return    (close_return),
    .fragment_freed  (fragment_freed),
    .credits_free    (stat_credits_free)
  );

  ore_cmp_accept u_cmp_accept (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .front_valid    (front_valid),
    .front_port     (front_word[BEAT_BITS-1 -: 2]),
    .front_queue    (front_word[BEAT_BITS-3 -: 4]),
    .front_seq      (front_word[BEAT_BITS-7 -: 6]),
    .front_first    (front_word[BEAT_BITS-13]),
    .front_last     (front_word[BEAT_BITS-14]),
    .front_dest     (front_word[EVENT_BITS +: 8]),
    .front_event    (front_word[EVENT_BITS-1:0]),
    .front_take     (front_take),
    .head           (head),
    .tail           (tail),
    .lookup_ready   (lookup_ready),
    .lookup_staged  (lookup_staged),
    .reserve        (reserve),
    .slot_valid     (slot_valid),
    .slot_address   (slot_address),
    .slot_word      (slot_word),
    .slot_wait      (slot_wait),
    .slot_tag       (slot_tag),
    .slot_room      (slot_room),
    .fragment_valid (fragment_valid),
    .fragment_index (fragment_index),
    .fragment_word  (fragment_word),
    .fragment_room  (fragment_room),
    .fragment_tag   (fragment_tag),
    .pool_written   (pool_written),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .alloc_take     (alloc_take),
    .close_valid    (close_valid),
    .close_return   (close_return),
    .protocol_error (protocol_error)
  );

  assign lookup_address = {front_word[BEAT_BITS-3 -: 4], front_word[BEAT_BITS-7 -: 4]};

  ore_ready_table u_ready_table (
    .clk          (clk),
    .reset        (reset),
    .set_valid    (bank_written),
    .set_address  (bank_written_address),
    .head         (head),
    .pick         (pick),
    .cancel       (cancel),
    .head_ready   (head_ready),
    .lookup_queue (front_word[BEAT_BITS-3 -: 4]),
    .lookup_seq   (front_word[BEAT_BITS-7 -: 6]),
    .lookup_ready (lookup_ready)
  );

  ore_release_walk u_release_walk (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .head_ready         (head_ready),
    .head               (head),
    .pick               (pick),
    .cancel             (cancel),
    .bank_forced        (bank_forced),
    .bank_read          (bank_read),
    .bank_address       (bank_address),
    .bank_data          (bank_data),
    .pool_follow        (pool_follow),
    .pool_read          (pool_read),
    .pool_read_possible (pool_read_possible),
    .pool_address       (pool_address),
    .pool_released      (pool_released),
    .pool_data          (pool_data),
    .rel_valid          (rel_valid),
    .rel_ready          (rel_ready),
    .rel_event          (rel_event),
    .rel_dest           (rel_dest),
    .rel_more           (rel_more),
    .parity_error       (parity_error)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    ore_bank #(
      .STAGE_DEPTH (STAGE_DEPTH)
    ) u_bank (
      .clk             (clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .stage_valid     (slot_valid[bank]),
      .stage_address   (slot_address),
      .stage_word      (slot_word),
      .stage_wait      (slot_wait),
      .stage_tag       (slot_tag),
      .stage_room      (slot_room[bank]),
      .write_forced    (bank_forced[bank]),
      .pool_written    (pool_written),
      .read_request    (bank_read[bank]),
      .read_address    (bank_address),
      .read_data       (bank_data[bank]),
      .lookup_address  (lookup_address),
      .lookup_hit      (lookup_staged[bank]),
      .written         (bank_written[bank]),
      .written_address (bank_written_address[bank])
    );
  end

  ore_frag_pool u_frag_pool (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .stage_valid    (fragment_valid),
    .stage_index    (fragment_index),
    .stage_word     (fragment_word),
    .stage_room     (fragment_room),
    .stage_tag      (fragment_tag),
    .written        (pool_written),
    .read_possible  (pool_read_possible),
    .alloc_valid    (alloc_valid),
    .alloc_index    (alloc_index),
    .alloc_take     (alloc_take),
    .follow_request (pool_follow),
    .read_request   (pool_read),
    .read_address   (pool_address),
    .read_released  (pool_released),
    .read_data      (pool_data),
    .freed          (fragment_freed),
    .free_count     (stat_pool_free)
  );

  // --------------------------------------------------------------------------
  // Status outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      stat_protocol_error  <= 1'b0;
      stat_parity_error    <= 1'b0;
      stat_reserve_pending <= 1'b0;
    end
    else begin
      stat_protocol_error  <= protocol_error;
      stat_parity_error    <= parity_error;
      stat_reserve_pending <= reserve_pending;
    end
  end

endmodule
