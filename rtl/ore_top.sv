// ============================================================================
// ore_top.sv    Engine top with slices, crossbar and registers
// ============================================================================

module ore_top
  import ore_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic [35:0] scan_in,
  output logic [35:0] scan_out,

  // Completion port 0
  input  logic        cmp0_valid,
  output logic        cmp0_ready,
  input  logic        cmp0_first,
  input  logic        cmp0_last,
  input  logic [6:0]  cmp0_queue,
  input  logic [5:0]  cmp0_seq,
  input  logic [95:0] cmp0_event,
  input  logic [7:0]  cmp0_dest,

  // Completion port 1
  input  logic        cmp1_valid,
  output logic        cmp1_ready,
  input  logic        cmp1_first,
  input  logic        cmp1_last,
  input  logic [6:0]  cmp1_queue,
  input  logic [5:0]  cmp1_seq,
  input  logic [95:0] cmp1_event,
  input  logic [7:0]  cmp1_dest,

  // Completion port 2
  input  logic        cmp2_valid,
  output logic        cmp2_ready,
  input  logic        cmp2_first,
  input  logic        cmp2_last,
  input  logic [6:0]  cmp2_queue,
  input  logic [5:0]  cmp2_seq,
  input  logic [95:0] cmp2_event,
  input  logic [7:0]  cmp2_dest,

  // Completion port 3
  input  logic        cmp3_valid,
  output logic        cmp3_ready,
  input  logic        cmp3_first,
  input  logic        cmp3_last,
  input  logic [6:0]  cmp3_queue,
  input  logic [5:0]  cmp3_seq,
  input  logic [95:0] cmp3_event,
  input  logic [7:0]  cmp3_dest,

  // Release port 0
  output logic        rel0_valid,
  input  logic        rel0_ready,
  output logic [95:0] rel0_event,
  output logic [7:0]  rel0_dest,

  // Release port 1
  output logic        rel1_valid,
  input  logic        rel1_ready,
  output logic [95:0] rel1_event,
  output logic [7:0]  rel1_dest,

  // Release port 2
  output logic        rel2_valid,
  input  logic        rel2_ready,
  output logic [95:0] rel2_event,
  output logic [7:0]  rel2_dest,

  // Release port 3
  output logic        rel3_valid,
  input  logic        rel3_ready,
  output logic [95:0] rel3_event,
  output logic [7:0]  rel3_dest,

  // Sequence request and grant
  input  logic        seq_req_valid,
  output logic        seq_req_ready,
  input  logic [6:0]  seq_req_queue,
  output logic        seq_gnt_valid,
  input  logic        seq_gnt_ready,
  output logic [5:0]  seq_gnt_num,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The core reset passes one shared stage near the clock root and one
  // register per slice or for the top. The slices and every top unit
  // register it once more, so all core logic leaves reset together.

  logic                   core_reset_sync;
  logic                   core_reset_root_q;
  logic [SLICE_COUNT-1:0] core_reset_slice_q;
  logic                   core_reset_top_q;

  ore_reset_sync u_core_reset_sync (
    .clk     (clk),
    .reset_n (rst_n),
    .reset   (core_reset_sync)
  );

  always_ff @(posedge clk) begin
    core_reset_root_q  <= core_reset_sync;
    core_reset_slice_q <= {SLICE_COUNT{core_reset_root_q}};
    core_reset_top_q   <= core_reset_root_q;
  end

  // APB reset, and the core reset as seen from pclk. The APB slave takes
  // apb_reset at a pclk edge, all its registers at the same edge. A second
  // synchronizer that asserts at once masks the response from the fall of
  // presetn, and no register takes it.
  logic apb_reset;
  logic apb_response_reset;
  logic core_reset_pclk_early;
  logic core_reset_pclk;

  ore_reset_sync #(
    .CLOCKED_ASSERT (1'b1)
  ) u_apb_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_reset)
  );

  ore_reset_sync u_apb_response_reset_sync (
    .clk     (pclk),
    .reset_n (presetn),
    .reset   (apb_response_reset)
  );

  ore_reset_sync u_core_reset_pclk_sync (
    .clk     (pclk),
    .reset_n (rst_n),
    .reset   (core_reset_pclk_early)
  );

  // Two more flops, because the synchronizer output rises without a clock
  ore_sync u_core_reset_pclk (
    .clk      (pclk),
    .data_in  (core_reset_pclk_early),
    .data_out (core_reset_pclk)
  );

  // --------------------------------------------------------------------------
  // Slice connections
  // --------------------------------------------------------------------------

  logic [RESERVE_BITS-1:0]                       frag_reserve;

  logic [SLICE_COUNT-1:0]                        req_valid;
  logic [SLICE_COUNT-1:0]                        req_ready;
  logic [LOCAL_QUEUE_BITS-1:0]                   req_queue;
  logic [SLICE_COUNT-1:0]                        gnt_valid;
  logic [SLICE_COUNT-1:0]                        gnt_ready;
  logic [SLICE_COUNT-1:0][SEQ_BITS-1:0]          gnt_num;

  logic [SLICE_COUNT-1:0]                        beat_valid;
  logic [SLICE_COUNT-1:0]                        beat_ready;
  logic [SLICE_COUNT-1:0][PORT_BITS-1:0]         beat_port;
  logic [SLICE_COUNT-1:0][LOCAL_QUEUE_BITS-1:0]  beat_queue;
  logic [SLICE_COUNT-1:0][SEQ_BITS-1:0]          beat_seq;
  logic [SLICE_COUNT-1:0][EVENT_BITS-1:0]        beat_event;
  logic [SLICE_COUNT-1:0][DEST_BITS-1:0]         beat_dest;
  logic [SLICE_COUNT-1:0]                        beat_first;
  logic [SLICE_COUNT-1:0]                        beat_last;

  logic [SLICE_COUNT-1:0]                        rel_valid;
  logic [SLICE_COUNT-1:0]                        rel_ready;
  logic [SLICE_COUNT-1:0][EVENT_BITS-1:0]        rel_event;
  logic [SLICE_COUNT-1:0][DEST_BITS-1:0]         rel_dest;
  logic [SLICE_COUNT-1:0]                        rel_more;

  logic [SLICE_COUNT-1:0]                        stat_protocol_error;
  logic [SLICE_COUNT-1:0]                        stat_parity_error;
  logic [SLICE_COUNT-1:0]                        stat_reserve_pending;
  logic [SLICE_COUNT-1:0][POOL_COUNT_BITS-1:0]   stat_pool_free;
  logic [SLICE_COUNT-1:0][POOL_COUNT_BITS-1:0]   stat_credits_free;

  logic [SLICE_COUNT-1:0][SLICE_SCAN_CHAINS-1:0] slice_scan_out;

  // --------------------------------------------------------------------------
  // Completion ports and crossbar
  // --------------------------------------------------------------------------

  logic [PORT_COUNT-1:0]                 port_valid;
  logic [PORT_COUNT-1:0]                 port_pop;
  logic [PORT_COUNT-1:0]                 port_first;
  logic [PORT_COUNT-1:0]                 port_last;
  logic [PORT_COUNT-1:0][QUEUE_BITS-1:0] port_queue;
  logic [PORT_COUNT-1:0][SEQ_BITS-1:0]   port_seq;
  logic [PORT_COUNT-1:0][EVENT_BITS-1:0] port_event;
  logic [PORT_COUNT-1:0][DEST_BITS-1:0]  port_dest;

  ore_cmp_port u_cmp_port0 (
    .clk        (clk),
    .reset      (core_reset_top_q),
    .scan_en    (scan_en),
    .cmp_valid  (cmp0_valid),
    .cmp_ready  (cmp0_ready),
    .cmp_first  (cmp0_first),
    .cmp_last   (cmp0_last),
    .cmp_queue  (cmp0_queue),
    .cmp_seq    (cmp0_seq),
    .cmp_event  (cmp0_event),
    .cmp_dest   (cmp0_dest),
    .beat_valid (port_valid[0]),
    .beat_pop   (port_pop[0]),
    .beat_first (port_first[0]),
    .beat_last  (port_last[0]),
    .beat_queue (port_queue[0]),
    .beat_seq   (port_seq[0]),
    .beat_event (port_event[0]),
    .beat_dest  (port_dest[0])
  );

  ore_cmp_port u_cmp_port1 (
    .clk        (clk),
    .reset      (core_reset_top_q),
    .scan_en    (scan_en),
    .cmp_valid  (cmp1_valid),
    .cmp_ready  (cmp1_ready),
    .cmp_first  (cmp1_first),
    .cmp_last   (cmp1_last),
    .cmp_queue  (cmp1_queue),
    .cmp_seq    (cmp1_seq),
    .cmp_event  (cmp1_event),
    .cmp_dest   (cmp1_dest),
    .beat_valid (port_valid[1]),
    .beat_pop   (port_pop[1]),
    .beat_first (port_first[1]),
    .beat_last  (port_last[1]),
    .beat_queue (port_queue[1]),
    .beat_seq   (port_seq[1]),
    .beat_event (port_event[1]),
    .beat_dest  (port_dest[1])
  );

  ore_cmp_port u_cmp_port2 (
    .clk        (clk),
    .reset      (core_reset_top_q),
    .scan_en    (scan_en),
    .cmp_valid  (cmp2_valid),
    .cmp_ready  (cmp2_ready),
    .cmp_first  (cmp2_first),
    .cmp_last   (cmp2_last),
    .cmp_queue  (cmp2_queue),
    .cmp_seq    (cmp2_seq),
    .cmp_event  (cmp2_event),
    .cmp_dest   (cmp2_dest),
    .beat_valid (port_valid[2]),
    .beat_pop   (port_pop[2]),
    .beat_first (port_first[2]),
    .beat_last  (port_last[2]),
    .beat_queue (port_queue[2]),
    .beat_seq   (port_seq[2]),
    .beat_event (port_event[2]),
    .beat_dest  (port_dest[2])
  );

  ore_cmp_port u_cmp_port3 (
    .clk        (clk),
    .reset      (core_reset_top_q),
    .scan_en    (scan_en),
    .cmp_valid  (cmp3_valid),
    .cmp_ready  (cmp3_ready),
    .cmp_first  (cmp3_first),
    .cmp_last   (cmp3_last),
    .cmp_queue  (cmp3_queue),
    .cmp_seq    (cmp3_seq),
    .cmp_event  (cmp3_event),
    .cmp_dest   (cmp3_dest),
    .beat_valid (port_valid[3]),
    .beat_pop   (port_pop[3]),
    .beat_first (port_first[3]),
    .beat_last  (port_last[3]),
    .beat_queue (port_queue[3]),
    .beat_seq   (port_seq[3]),
    .beat_event (port_event[3]),
    .beat_dest  (port_dest[3])
  );

  ore_cmp_xbar u_cmp_xbar (
    .clk        (clk),
    .reset      (core_reset_top_q),
    .scan_en    (scan_en),
    .port_valid (port_valid),
    .port_pop   (port_pop),
    .port_first (port_first),
    .port_last  (port_last),
    .port_queue (port_queue),
    .port_seq   (port_seq),
    .port_event (port_event),
    .port_dest  (port_dest),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_port  (beat_port),
    .beat_queue (beat_queue),
    .beat_seq   (beat_seq),
    .beat_event (beat_event),
    .beat_dest  (beat_dest),
    .beat_first (beat_first),
    .beat_last  (beat_last)
  );

  // --------------------------------------------------------------------------
  // Release arbiter and ports
  // --------------------------------------------------------------------------

  logic [PORT_COUNT-1:0]                 release_valid;
  logic [PORT_COUNT-1:0]                 release_ready;
  logic [PORT_COUNT-1:0][EVENT_BITS-1:0] release_event;
  logic [PORT_COUNT-1:0][DEST_BITS-1:0]  release_dest;

  ore_rel_arb u_rel_arb (
    .clk        (clk),
    .reset      (core_reset_top_q),
    .scan_en    (scan_en),
    .rel_valid  (rel_valid),
    .rel_ready  (rel_ready),
    .rel_event  (rel_event),
    .rel_dest   (rel_dest),
    .rel_more   (rel_more),
    .port_valid (release_valid),
    .port_ready (release_ready),
    .port_event (release_event),
    .port_dest  (release_dest)
  );

  assign release_ready = {rel3_ready, rel2_ready, rel1_ready, rel0_ready};

  assign rel0_valid = release_valid[0];
  assign rel0_event = release_event[0];
  assign rel0_dest  = release_dest[0];

  assign rel1_valid = release_valid[1];
  assign rel1_event = release_event[1];
  assign rel1_dest  = release_dest[1];

  assign rel2_valid = release_valid[2];
  assign rel2_event = release_event[2];
  assign rel2_dest  = release_dest[2];

  assign rel3_valid = release_valid[3];
  assign rel3_event = release_event[3];
  assign rel3_dest  = release_dest[3];

  // --------------------------------------------------------------------------
  // Sequence routing
  // --------------------------------------------------------------------------

  ore_seq_route u_seq_route (
    .clk           (clk),
    .reset         (core_reset_top_q),
    .seq_req_valid (seq_req_valid),
    .seq_req_ready (seq_req_ready),
    .seq_req_queue (seq_req_queue),
    .seq_gnt_valid (seq_gnt_valid),
    .seq_gnt_ready (seq_gnt_ready),
    .seq_gnt_num   (seq_gnt_num),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_queue     (req_queue),
    .gnt_valid     (gnt_valid),
    .gnt_ready     (gnt_ready),
    .gnt_num       (gnt_num)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  logic                    request;
  logic [3:0]              request_index;
  logic                    request_write;
  logic [SLICE_COUNT-1:0]  request_data;
  logic                    acknowledge;
  logic [31:0]             response_data;

  ore_apb_regs u_apb_regs (
    .pclk          (pclk),
    .reset         (apb_reset),
    .response_mask (apb_response_reset),
    .core_reset    (core_reset_pclk),
    .scan_en       (scan_en),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .request_index (request_index),
    .request_write (request_write),
    .request_data  (request_data),
    .acknowledge   (acknowledge),
    .response_data (response_data)
  );

  ore_core_regs u_core_regs (
    .clk                  (clk),
    .reset                (core_reset_top_q),
    .scan_en              (scan_en),
    .request              (request),
    .request_index        (request_index),
    .request_write        (request_write),
    .request_data         (request_data),
    .acknowledge          (acknowledge),
    .response_data        (response_data),
    .frag_reserve         (frag_reserve),
    .stat_protocol_error  (stat_protocol_error),
    .stat_parity_error    (stat_parity_error),
    .stat_reserve_pending (stat_reserve_pending),
    .stat_pool_free       (stat_pool_free),
    .stat_credits_free    (stat_credits_free)
  );

  // --------------------------------------------------------------------------
  // Slices
  // --------------------------------------------------------------------------

  ore_slice u_slice0 (
    .clk                  (clk),
    .core_reset           (core_reset_slice_q[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (slice_scan_out[0]),
    .frag_reserve         (frag_reserve),
    .req_valid            (req_valid[0]),
    .req_queue            (req_queue),
    .req_ready            (req_ready[0]),
    .gnt_valid            (gnt_valid[0]),
    .gnt_num              (gnt_num[0]),
    .gnt_ready            (gnt_ready[0]),
    .beat_valid           (beat_valid[0]),
    .beat_ready           (beat_ready[0]),
    .beat_port            (beat_port[0]),
    .beat_queue           (beat_queue[0]),
    .beat_seq             (beat_seq[0]),
    .beat_event           (beat_event[0]),
    .beat_dest            (beat_dest[0]),
    .beat_first           (beat_first[0]),
    .beat_last            (beat_last[0]),
    .rel_valid            (rel_valid[0]),
    .rel_ready            (rel_ready[0]),
    .rel_event            (rel_event[0]),
    .rel_dest             (rel_dest[0]),
    .rel_more             (rel_more[0]),
    .stat_protocol_error  (stat_protocol_error[0]),
    .stat_parity_error    (stat_parity_error[0]),
    .stat_reserve_pending (stat_reserve_pending[0]),
    .stat_pool_free       (stat_pool_free[0]),
    .stat_credits_free    (stat_credits_free[0])
  );

  ore_slice u_slice1 (
    .clk                  (clk),
    .core_reset           (core_reset_slice_q[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (slice_scan_out[1]),
    .frag_reserve         (frag_reserve),
    .req_valid            (req_valid[1]),
    .req_queue            (req_queue),
    .req_ready            (req_ready[1]),
    .gnt_valid            (gnt_valid[1]),
    .gnt_num              (gnt_num[1]),
    .gnt_ready            (gnt_ready[1]),
    .beat_valid           (beat_valid[1]),
    .beat_ready           (beat_ready[1]),
    .beat_port            (beat_port[1]),
    .beat_queue           (beat_queue[1]),
    .beat_seq             (beat_seq[1]),
    .beat_event           (beat_event[1]),
    .beat_dest            (beat_dest[1]),
    .beat_first           (beat_first[1]),
    .beat_last            (beat_last[1]),
    .rel_valid            (rel_valid[1]),
    .rel_ready            (rel_ready[1]),
    .rel_event            (rel_event[1]),
    .rel_dest             (rel_dest[1]),
    .rel_more             (rel_more[1]),
    .stat_protocol_error  (stat_protocol_error[1]),
    .stat_parity_error    (stat_parity_error[1]),
    .stat_reserve_pending (stat_reserve_pending[1]),
    .stat_pool_free       (stat_pool_free[1]),
    .stat_credits_free    (stat_credits_free[1])
  );

  ore_slice u_slice2 (
    .clk                  (clk),
    .core_reset           (core_reset_slice_q[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (slice_scan_out[2]),
    .frag_reserve         (frag_reserve),
    .req_valid            (req_valid[2]),
    .req_queue            (req_queue),
    .req_ready            (req_ready[2]),
    .gnt_valid            (gnt_valid[2]),
    .gnt_num              (gnt_num[2]),
    .gnt_ready            (gnt_ready[2]),
    .beat_valid           (beat_valid[2]),
    .beat_ready           (beat_ready[2]),
    .beat_port            (beat_port[2]),
    .beat_queue           (beat_queue[2]),
    .beat_seq             (beat_seq[2]),
    .beat_event           (beat_event[2]),
    .beat_dest            (beat_dest[2]),
    .beat_first           (beat_first[2]),
    .beat_last            (beat_last[2]),
    .rel_valid            (rel_valid[2]),
    .rel_ready            (rel_ready[2]),
    .rel_event            (rel_event[2]),
    .rel_dest             (rel_dest[2]),
    .rel_more             (rel_more[2]),
    .stat_protocol_error  (stat_protocol_error[2]),
    .stat_parity_error    (stat_parity_error[2]),
    .stat_reserve_pending (stat_reserve_pending[2]),
    .stat_pool_free       (stat_pool_free[2]),
    .stat_credits_free    (stat_credits_free[2])
  );

  ore_slice u_slice3 (
    .clk                  (clk),
    .core_reset           (core_reset_slice_q[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (slice_scan_out[3]),
    .frag_reserve         (frag_reserve),
    .req_valid            (req_valid[3]),
    .req_queue            (req_queue),
    .req_ready            (req_ready[3]),
    .gnt_valid            (gnt_valid[3]),
    .gnt_num              (gnt_num[3]),
    .gnt_ready            (gnt_ready[3]),
    .beat_valid           (beat_valid[3]),
    .beat_ready           (beat_ready[3]),
    .beat_port            (beat_port[3]),
    .beat_queue           (beat_queue[3]),
    .beat_seq             (beat_seq[3]),
    .beat_event           (beat_event[3]),
    .beat_dest            (beat_dest[3]),
    .beat_first           (beat_first[3]),
    .beat_last            (beat_last[3]),
    .rel_valid            (rel_valid[3]),
    .rel_ready            (rel_ready[3]),
    .rel_event            (rel_event[3]),
    .rel_dest             (rel_dest[3]),
    .rel_more             (rel_more[3]),
    .stat_protocol_error  (stat_protocol_error[3]),
    .stat_parity_error    (stat_parity_error[3]),
    .stat_reserve_pending (stat_reserve_pending[3]),
    .stat_pool_free       (stat_pool_free[3]),
    .stat_credits_free    (stat_credits_free[3])
  );

  ore_slice u_slice4 (
    .clk                  (clk),
    .core_reset           (core_reset_slice_q[4]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[19:16]),
    .scan_out             (slice_scan_out[4]),
    .frag_reserve         (frag_reserve),
    .req_valid            (req_valid[4]),
    .req_queue            (req_queue),
    .req_ready            (req_ready[4]),
    .gnt_valid            (gnt_valid[4]),
    .gnt_num              (gnt_num[4]),
    .gnt_ready            (gnt_ready[4]),
    .beat_valid           (beat_valid[4]),
    .beat_ready           (beat_ready[4]),
    .beat_port            (beat_port[4]),
    .beat_queue           (beat_queue[4]),
    .beat_seq             (beat_seq[4]),
    .beat_event           (beat_event[4]),
    .beat_dest            (beat_dest[4]),
    .beat_first           (beat_first[4]),
    .beat_last            (beat_last[4]),
    .rel_valid            (rel_valid[4]),
    .rel_ready            (rel_ready[4]),
    .rel_event            (rel_event[4]),
    .rel_dest             (rel_dest[4]),
    .rel_more             (rel_more[4]),
    .stat_protocol_error  (stat_protocol_error[4]),
    .stat_parity_error    (stat_parity_error[4]),
    .stat_reserve_pending (stat_reserve_pending[4]),
    .stat_pool_free       (stat_pool_free[4]),
    .stat_credits_free    (stat_credits_free[4])
  );

  ore_slice u_slice5 (
    .clk                  (clk),
    .core_reset           (core_reset_slice_q[5]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[23:20]),
    .scan_out             (slice_scan_out[5]),
    .frag_reserve         (frag_reserve),
    .req_valid            (req_valid[5]),
    .req_queue            (req_queue),
    .req_ready            (req_ready[5]),
    .gnt_valid            (gnt_valid[5]),
    .gnt_num              (gnt_num[5]),
    .gnt_ready            (gnt_ready[5]),
    .beat_valid           (beat_valid[5]),
    .beat_ready           (beat_ready[5]),
    .beat_port            (beat_port[5]),
    .beat_queue           (beat_queue[5]),
    .beat_seq             (beat_seq[5]),
    .beat_event           (beat_event[5]),
    .beat_dest            (beat_dest[5]),
    .beat_first           (beat_first[5]),
    .beat_last            (beat_last[5]),
    .rel_valid            (rel_valid[5]),
    .rel_ready            (rel_ready[5]),
    .rel_event            (rel_event[5]),
    .rel_dest             (rel_dest[5]),
    .rel_more             (rel_more[5]),
    .stat_protocol_error  (stat_protocol_error[5]),
    .stat_parity_error    (stat_parity_error[5]),
    .stat_reserve_pending (stat_reserve_pending[5]),
    .stat_pool_free       (stat_pool_free[5]),
    .stat_credits_free    (stat_credits_free[5])
  );

  ore_slice u_slice6 (
    .clk                  (clk),
    .core_reset           (core_reset_slice_q[6]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[27:24]),
    .scan_out             (slice_scan_out[6]),
    .frag_reserve         (frag_reserve),
    .req_valid            (req_valid[6]),
    .req_queue            (req_queue),
    .req_ready            (req_ready[6]),
    .gnt_valid            (gnt_valid[6]),
    .gnt_num              (gnt_num[6]),
    .gnt_ready            (gnt_ready[6]),
    .beat_valid           (beat_valid[6]),
    .beat_ready           (beat_ready[6]),
    .beat_port            (beat_port[6]),
    .beat_queue           (beat_queue[6]),
    .beat_seq             (beat_seq[6]),
    .beat_event           (beat_event[6]),
    .beat_dest            (beat_dest[6]),
    .beat_first           (beat_first[6]),
    .beat_last            (beat_last[6]),
    .rel_valid            (rel_valid[6]),
    .rel_ready            (rel_ready[6]),
    .rel_event            (rel_event[6]),
    .rel_dest             (rel_dest[6]),
    .rel_more             (rel_more[6]),
    .stat_protocol_error  (stat_protocol_error[6]),
    .stat_parity_error    (stat_parity_error[6]),
    .stat_reserve_pending (stat_reserve_pending[6]),
    .stat_pool_free       (stat_pool_free[6]),
    .stat_credits_free    (stat_credits_free[6])
  );

  ore_slice u_slice7 (
    .clk                  (clk),
    .core_reset           (core_reset_slice_q[7]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[31:28]),
    .scan_out             (slice_scan_out[7]),
    .frag_reserve         (frag_reserve),
    .req_valid            (req_valid[7]),
    .req_queue            (req_queue),
    .req_ready            (req_ready[7]),
    .gnt_valid            (gnt_valid[7]),
    .gnt_num              (gnt_num[7]),
    .gnt_ready            (gnt_ready[7]),
    .beat_valid           (beat_valid[7]),
    .beat_ready           (beat_ready[7]),
    .beat_port            (beat_port[7]),
    .beat_queue           (beat_queue[7]),
    .beat_seq             (beat_seq[7]),
    .beat_event           (beat_event[7]),
    .beat_dest            (beat_dest[7]),
    .beat_first           (beat_first[7]),
    .beat_last            (beat_last[7]),
    .rel_valid            (rel_valid[7]),
    .rel_ready            (rel_ready[7]),
    .rel_event            (rel_event[7]),
    .rel_dest             (rel_dest[7]),
    .rel_more             (rel_more[7]),
    .stat_protocol_error  (stat_protocol_error[7]),
    .stat_parity_error    (stat_parity_error[7]),
    .stat_reserve_pending (stat_reserve_pending[7]),
    .stat_pool_free       (stat_pool_free[7]),
    .stat_credits_free    (stat_credits_free[7])
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

endmodule
