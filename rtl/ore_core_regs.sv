// ============================================================================
// ore_core_regs.sv    Core registers, status and error counters
// ============================================================================

module ore_core_regs
  import ore_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        reset,
  input  logic                                        scan_en,

  // Handshake with the APB side (held data, pclk)
  input  logic                                        request,
  input  logic [3:0]                                  request_index,
  input  logic                                        request_write,
  input  logic [SLICE_COUNT-1:0]                      request_data,
  output logic                                        acknowledge,
  output logic [31:0]                                 response_data,

  // Slices
  output logic [RESERVE_BITS-1:0]                     frag_reserve,
  input  logic [SLICE_COUNT-1:0]                      stat_protocol_error,
  input  logic [SLICE_COUNT-1:0]                      stat_parity_error,
  input  logic [SLICE_COUNT-1:0]                      stat_reserve_pending,
  input  logic [SLICE_COUNT-1:0][POOL_COUNT_BITS-1:0] stat_pool_free,
  input  logic [SLICE_COUNT-1:0][POOL_COUNT_BITS-1:0] stat_credits_free
);

  localparam int SLICE_BITS     = $clog2(SLICE_COUNT);
  localparam int INCREMENT_BITS = SLICE_BITS + 1;
  localparam int SETTLE_CYCLES  = 32;
  localparam int SETTLE_BITS    = $clog2(SETTLE_CYCLES);

  localparam logic [3:0] INDEX_FRAG_RESERVE    = 4'd0;
  localparam logic [3:0] INDEX_STATUS          = 4'd1;
  localparam logic [3:0] INDEX_PROTOCOL_ERRORS = 4'd2;
  localparam logic [3:0] INDEX_PARITY_ERRORS   = 4'd3;
  localparam logic [3:0] INDEX_PARITY_SLICES   = 4'd4;

  // Count plus up to eight, held at all ones. The carry into the upper
  // bits is one AND tree, so the add stays shallow.
  function automatic logic [31:0] saturating_add(input logic [31:0] count, input logic [INCREMENT_BITS-1:0] increment);
    logic [4:0]  low;
    logic [27:0] high;
    low = {1'b0, count[3:0]} + 5'(increment);
    for (int i = 0; i < 28; i++) begin
      high[i] = count[4 + i] ^ (low[4] & (&(count[31:4] | (28'hFFF_FFFF << i))));
    end
    if (low[4] & (&count[31:4])) begin
      return '1;
    end
    return {high, low[3:0]};
  endfunction

  logic reset_q;
  logic in_reset;

  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Registers clear a cycle ahead of the release, so no handshake output
  // is active in any cycle of the reset
  assign in_reset = reset | reset_q;

  // --------------------------------------------------------------------------
  // Four-phase handshake, core side
  // --------------------------------------------------------------------------

  // After a core reset the request is ignored until it has been seen low,
  // because it may belong to an access that the APB side is abandoning.
  // The core side also waits SETTLE_CYCLES, longer than pclk takes to see
  // the reset and drop the request (three pclk edges and the request
  // synchronizer), so it never applies a write that then ends with pslverr.

  logic                 request_sync;
  logic                 armed_q;
  logic [SETTLE_BITS:0] settle_q;
  logic                 settled;
  logic                 acknowledge_q;
  logic                 access;

  ore_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign settled = settle_q[SETTLE_BITS];
  assign access  = request_sync & armed_q & settled & ~acknowledge_q;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      armed_q       <= 1'b0;
      settle_q      <= '0;
      acknowledge_q <= 1'b0;
    end else begin
      armed_q       <= armed_q | ~request_sync;
      acknowledge_q <= access | (acknowledge_q & request_sync);
      if (!settled) begin
        settle_q <= settle_q + 1'b1;
      end
    end
  end

  assign acknowledge = acknowledge_q;

  logic write_access;

  assign write_access = access & request_write;

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------

  logic [SLICE_COUNT-1:0]    protocol_pulse_q;
  logic [SLICE_COUNT-1:0]    parity_pulse_q;
  logic [INCREMENT_BITS-1:0] protocol_increment_q;
  logic [INCREMENT_BITS-1:0] parity_increment_q;
  logic                      protocol_clear_q;
  logic                      parity_clear_q;
  logic [31:0]               protocol_count_q;
  logic [31:0]               parity_count_q;

  logic [INCREMENT_BITS-1:0] protocol_sum;
  logic [INCREMENT_BITS-1:0] parity_sum;

  always_comb begin
    protocol_sum = '0;
    parity_sum   = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      protocol_sum = protocol_sum + INCREMENT_BITS'(protocol_pulse_q[s]);
      parity_sum   = parity_sum + INCREMENT_BITS'(parity_pulse_q[s]);
    end
  end

  // Pulses, their sums and clears
  always_ff @(posedge clk) begin
    if (in_reset) begin
      protocol_pulse_q     <= '0;
      parity_pulse_q       <= '0;
      protocol_increment_q <= '0;
      parity_increment_q   <= '0;
      protocol_clear_q     <= 1'b0;
      parity_clear_q       <= 1'b0;
    end else begin
      protocol_pulse_q     <= stat_protocol_error;
      parity_pulse_q       <= stat_parity_error;
      protocol_increment_q <= protocol_sum;
      parity_increment_q   <= parity_sum;
      protocol_clear_q     <= write_access & (request_index == INDEX_PROTOCOL_ERRORS);
      parity_clear_q       <= write_access & (request_index == INDEX_PARITY_ERRORS);
    end
  end

  // Saturating counts, cleared by any write. Pulses already in the
  // pipeline stages when a clear arrives are counted after it.
  logic [31:0] protocol_next;
  logic [31:0] parity_next;
  logic        protocol_load;
  logic        parity_load;
  logic        protocol_clock;
  logic        parity_clock;

  assign protocol_next = saturating_add(protocol_clear_q ? 32'd0 : protocol_count_q, protocol_increment_q);
  assign parity_next   = saturating_add(parity_clear_q ? 32'd0 : parity_count_q, parity_increment_q);
  assign protocol_load = protocol_clear_q | (protocol_increment_q != '0);
  assign parity_load   = parity_clear_q | (parity_increment_q != '0);

  ore_clock_gate u_protocol_gate (
    .clk       (clk),
    .enable    (protocol_load),
    .reset     (in_reset),
    .scan_en   (scan_en),
    .gated_clk (protocol_clock)
  );

  ore_clock_gate u_parity_gate (
    .clk       (clk),
    .enable    (parity_load),
    .reset     (in_reset),
    .scan_en   (scan_en),
    .gated_clk (parity_clock)
  );

  always_ff @(posedge protocol_clock) begin
    if (in_reset) begin
      protocol_count_q <= '0;
    end else begin
      protocol_count_q <= protocol_next;
    end
  end

  always_ff @(posedge parity_clock) begin
    if (in_reset) begin
      parity_count_q <= '0;
    end else begin
      parity_count_q <= parity_next;
    end
  end

  // --------------------------------------------------------------------------
  // PARITY_SLICES
  // --------------------------------------------------------------------------

  // Write one to clear. A parity pulse in the cycle of the clearing write
  // sets its bit all the same, so no error goes unseen.
  logic [SLICE_COUNT-1:0] parity_slices_q;
  logic [SLICE_COUNT-1:0] parity_slices_clear;

  assign parity_slices_clear = {SLICE_COUNT{write_access & (request_index == INDEX_PARITY_SLICES)}}
                             & request_data;

  always_ff @(posedge clk) begin
    if (in_reset) begin
      parity_slices_q <= '0;
    end else begin
      parity_slices_q <= parity_pulse_q | (parity_slices_q & ~parity_slices_clear);
    end
  end

  // --------------------------------------------------------------------------
  // FRAG_RESERVE and the response
  // --------------------------------------------------------------------------

  logic [RESERVE_BITS-1:0] frag_reserve_q;
  logic [31:0]             response_q;
  logic [31:0]             read_data;
  logic                    access_clock;
  logic [SLICE_BITS-1:0]   pool_slice;

  assign pool_slice = request_index[SLICE_BITS-1:0];

  always_comb begin
    read_data = '0;
    case (request_index)
      INDEX_FRAG_RESERVE:    read_data[RESERVE_BITS-1:0] = frag_reserve_q;
      INDEX_STATUS:          read_data[SLICE_COUNT-1:0]  = stat_reserve_pending;
      INDEX_PROTOCOL_ERRORS: read_data                   = protocol_count_q;
      INDEX_PARITY_ERRORS:   read_data                   = parity_count_q;
      INDEX_PARITY_SLICES:   read_data[SLICE_COUNT-1:0]  = parity_slices_q;
      default: begin
        read_data[0 +: POOL_COUNT_BITS]  = stat_pool_free[pool_slice];
        read_data[16 +: POOL_COUNT_BITS] = stat_credits_free[pool_slice];
      end
    endcase
  end

  ore_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (access),
    .reset     (in_reset),
    .scan_en   (scan_en),
    .gated_clk (access_clock)
  );

  always_ff @(posedge access_clock) begin
    if (in_reset) begin
      frag_reserve_q <= RESERVE_BITS'(RESERVE_RESET);
    end else if (write_access & (request_index == INDEX_FRAG_RESERVE)) begin
      frag_reserve_q <= request_data[RESERVE_BITS-1:0];
    end
  end

  // The response has no reset: a core reset that begins after the
  // acknowledge has left must not change the data that the APB side takes
  // with it two pclk edges later. It loads only on an access, since the
  // gate is also open during reset. The APB side passes it on only when it
  // finishes an access, so its value before the first access is never seen.
  always_ff @(posedge access_clock) begin
    if (access) begin
      response_q <= read_data;
    end
  end

  assign frag_reserve  = frag_reserve_q;
  assign response_data = response_q;

endmodule
