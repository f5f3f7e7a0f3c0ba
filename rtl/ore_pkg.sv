// ============================================================================
// ore_pkg.sv    Constants shared by the slice and the top
// ============================================================================

package ore_pkg;

  // Engine size
  localparam int SLICE_COUNT       = 8;
  localparam int PORT_COUNT        = 4;
  localparam int PORT_BITS         = 2;
  localparam int SLICE_SCAN_CHAINS = 4;

  // Queues and numbers
  localparam int QUEUE_BITS        = 7;
  localparam int LOCAL_QUEUE_BITS  = 4;
  localparam int SEQ_BITS          = 6;

  // Payload
  localparam int EVENT_BITS        = 96;
  localparam int DEST_BITS         = 8;

  // Fragment reservation and pool
  localparam int RESERVE_BITS      = 3;
  localparam int RESERVE_RESET     = 7;
  localparam int POOL_COUNT_BITS   = 9;

endpackage
