// ============================================================================
// ore_seq_route.sv    Sequence requests to slices, grants in order
// ============================================================================

module ore_seq_route
  import ore_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,

  // South ports
  input  logic                                 seq_req_valid,
  output logic                                 seq_req_ready,
  input  logic [QUEUE_BITS-1:0]                seq_req_queue,
  output logic                                 seq_gnt_valid,
  input  logic                                 seq_gnt_ready,
  output logic [SEQ_BITS-1:0]                  seq_gnt_num,

  // Slice requests and grants
  output logic [SLICE_COUNT-1:0]               req_valid,
  input  logic [SLICE_COUNT-1:0]               req_ready,
  output logic [LOCAL_QUEUE_BITS-1:0]          req_queue,
  input  logic [SLICE_COUNT-1:0]               gnt_valid,
  output logic [SLICE_COUNT-1:0]               gnt_ready,
  input  logic [SLICE_COUNT-1:0][SEQ_BITS-1:0] gnt_num
);

  localparam int SLICE_BITS  = QUEUE_BITS - LOCAL_QUEUE_BITS;
  localparam int ORDER_DEPTH = 8;
  localparam int ORDER_BITS  = $clog2(ORDER_DEPTH);

  logic reset_q;
  logic in_reset;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Registers clear a cycle ahead of the release, so no handshake output
  // is active in any cycle of the reset
  assign in_reset = reset | reset_q;

  // --------------------------------------------------------------------------
  // Request port register with skid
  // --------------------------------------------------------------------------

  logic                  input_ready_q;
  logic                  input_valid_q;
  logic [QUEUE_BITS-1:0] input_queue_q;
  logic                  input_skid_valid_q;
  logic [QUEUE_BITS-1:0] input_skid_queue_q;

  logic                  input_accept;
  logic                  input_pop;
  logic                  input_advance;
  logic                  input_skid_next;

  assign input_accept    = seq_req_valid & input_ready_q;
  assign input_advance   = ~input_valid_q | input_pop;
  assign input_skid_next = ~input_advance & (input_skid_valid_q | input_accept);

  always_ff @(posedge clk) begin
    if (in_reset) begin
      input_ready_q      <= 1'b0;
      input_valid_q      <= 1'b0;
      input_skid_valid_q <= 1'b0;
    end else begin
      input_ready_q      <= ~input_skid_next;
      input_skid_valid_q <= input_skid_next;
      if (input_advance) begin
        input_valid_q <= input_skid_valid_q | input_accept;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (input_advance) begin
      input_queue_q <= input_skid_valid_q ? input_skid_queue_q : seq_req_queue;
    end
    if (~input_advance & input_accept) begin
      input_skid_queue_q <= seq_req_queue;
    end
  end

  assign seq_req_ready = input_ready_q;

  // --------------------------------------------------------------------------
  // Dispatch to the slice
  // --------------------------------------------------------------------------

  // Each dispatched request enters the order queue at once, and the queue
  // is never allowed to overflow, so the slice pins see only flops.

  logic [SLICE_COUNT-1:0]      dispatch_valid_q;
  logic [LOCAL_QUEUE_BITS-1:0] dispatch_queue_q;
  logic [ORDER_BITS:0]         order_count_q;

  logic                        dispatch_done;
  logic                        dispatch_load;
  logic [SLICE_BITS-1:0]       input_slice;

  assign input_slice   = input_queue_q[QUEUE_BITS-1 -: SLICE_BITS];
  assign dispatch_done = |(dispatch_valid_q & req_ready);
  assign dispatch_load = input_valid_q
                       & (~(|dispatch_valid_q) | dispatch_done)
                       & (order_count_q != (ORDER_BITS + 1)'(ORDER_DEPTH));
  assign input_pop     = dispatch_load;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      dispatch_valid_q <= '0;
    end else if (dispatch_load) begin
      dispatch_valid_q <= SLICE_COUNT'(1) << input_slice;
    end else if (dispatch_done) begin
      dispatch_valid_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_load) begin
      dispatch_queue_q <= input_queue_q[LOCAL_QUEUE_BITS-1:0];
    end
  end

  assign req_valid = dispatch_valid_q;
  assign req_queue = dispatch_queue_q;

  // --------------------------------------------------------------------------
  // Order queue of slices
  // --------------------------------------------------------------------------

  logic [ORDER_DEPTH-1:0][SLICE_BITS-1:0] order_q;
  logic [ORDER_BITS-1:0]                  order_write_q;
  logic [ORDER_BITS-1:0]                  order_read_q;

  logic [SLICE_COUNT-1:0]                 gnt_ready_q;
  logic                                   grant_taken;
  logic [ORDER_BITS:0]                    order_count_next;
  logic [ORDER_BITS-1:0]                  order_read_next;
  logic [SLICE_BITS-1:0]                  head_next;

  assign grant_taken      = |(gnt_valid & gnt_ready_q);
  assign order_count_next = order_count_q + (ORDER_BITS + 1)'(dispatch_load) - (ORDER_BITS + 1)'(grant_taken);
  assign order_read_next  = order_read_q + ORDER_BITS'(grant_taken);

  // The oldest slice after this cycle, taken from the write side when the
  // queue is about to hold only the entry written now
  always_comb begin
    if (order_count_q == (ORDER_BITS + 1)'(grant_taken)) begin
      head_next = input_slice;
    end else begin
      head_next = order_q[order_read_next];
    end
  end

  always_ff @(posedge clk) begin
    if (in_reset) begin
      order_count_q <= '0;
      order_write_q <= '0;
      order_read_q  <= '0;
    end else begin
      order_count_q <= order_count_next;
      order_read_q  <= order_read_next;
      if (dispatch_load) begin
        order_write_q <= order_write_q + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_load) begin
      order_q[order_write_q] <= input_slice;
    end
  end

  // --------------------------------------------------------------------------
  // Grant port register with skid
  // --------------------------------------------------------------------------

  // gnt_ready is raised a cycle ahead for the slice that owns the oldest
  // request, and only while the two output entries are sure to have room.

  logic                   output_valid_q;
  logic [SEQ_BITS-1:0]    output_num_q;
  logic                   output_skid_valid_q;
  logic [SEQ_BITS-1:0]    output_skid_num_q;

  logic [SEQ_BITS-1:0]    grant_num;
  logic                   output_pop;
  logic                   output_advance;
  logic [1:0]             output_fill;
  logic                   output_room;

  always_comb begin
    grant_num = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (gnt_ready_q[s]) begin
        grant_num = grant_num | gnt_num[s];
      end
    end
  end

  assign output_pop     = output_valid_q & seq_gnt_ready;
  assign output_advance = ~output_valid_q | output_pop;
  assign output_fill    = {1'b0, output_valid_q} + {1'b0, output_skid_valid_q} + {1'b0, grant_taken};
  assign output_room    = (output_fill <= 2'd1) | ((output_fill == 2'd2) & output_pop);

  always_ff @(posedge clk) begin
    if (in_reset) begin
      gnt_ready_q         <= '0;
      output_valid_q      <= 1'b0;
      output_skid_valid_q <= 1'b0;
    end else begin
      if ((order_count_next != '0) & output_room) begin
        gnt_ready_q <= SLICE_COUNT'(1) << head_next;
      end else begin
        gnt_ready_q <= '0;
      end
      if (output_advance) begin
        output_valid_q      <= output_skid_valid_q | grant_taken;
        output_skid_valid_q <= output_skid_valid_q & grant_taken;
      end else begin
        output_skid_valid_q <= output_skid_valid_q | grant_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_advance) begin
      output_num_q <= output_skid_valid_q ? output_skid_num_q : grant_num;
    end
    if (grant_taken & (output_skid_valid_q | ~output_advance)) begin
      output_skid_num_q <= grant_num;
    end
  end

  assign gnt_ready     = gnt_ready_q;
  assign seq_gnt_valid = output_valid_q;
  assign seq_gnt_num   = output_num_q;

endmodule
