// ============================================================================
// ore_apb_regs.sv    APB slave and request side of the handshake
// ============================================================================

module ore_apb_regs
  import ore_pkg::*;
(
  input  logic                    pclk,
  input  logic                    reset,
  input  logic                    response_mask,
  input  logic                    core_reset,
  input  logic                    scan_en,

  // APB
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Handshake with the core side (held data)
  output logic                    request,
  output logic [3:0]              request_index,
  output logic                    request_write,
  output logic [SLICE_COUNT-1:0]  request_data,
  input  logic                    acknowledge,
  input  logic [31:0]             response_data
);

  typedef enum logic [1:0] {
    IDLE,
    HOLD,
    WAIT
  } state_t;

  state_t                  state_q;
  logic                    request_q;
  logic                    pready_q;
  logic                    pslverr_q;
  logic                    reset_hit_q;
  logic [3:0]              index_q;
  logic                    write_q;
  logic [SLICE_COUNT-1:0]  wdata_q;
  logic [31:0]             prdata_q;

  logic                    acknowledge_sync;
  logic                    start;
  logic                    address_ok;
  logic                    core_reset_seen;
  logic                    issue;
  logic                    finish;
  logic                    fail;
  logic                    hold_clock;

  ore_sync u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  // Registers sit at 0x000 to 0x010 and 0x020 to 0x03C, word aligned
  assign address_ok = (apb_paddr[11:6] == 6'd0)
                    & (apb_paddr[1:0] == 2'd0)
                    & ((apb_paddr[5:4] != 2'b01) | (apb_paddr[3:2] == 2'd0));

  // An access is taken at its setup phase, so one that was cut by an APB
  // reset is never answered
  assign start = apb_psel & ~apb_penable & (state_q == IDLE);

  // A core reset seen at any time in the access window fails the access
  assign core_reset_seen = core_reset | reset_hit_q;

  always_ff @(posedge pclk) begin
    if (reset) begin
      reset_hit_q <= 1'b0;
    end else begin
      reset_hit_q <= apb_psel & ~pready_q & core_reset_seen;
    end
  end

  // --------------------------------------------------------------------------
  // Access state
  // --------------------------------------------------------------------------

  always_comb begin
    issue  = 1'b0;
    finish = 1'b0;
    fail   = 1'b0;
    case (state_q)
      HOLD: begin
        fail  = core_reset_seen;
        issue = ~core_reset_seen & ~acknowledge_sync;
      end
      WAIT: begin
        fail   = core_reset_seen;
        finish = ~core_reset_seen & acknowledge_sync;
      end
      default: begin
        fail  = start & (~address_ok | core_reset_seen);
        issue = start & address_ok & ~core_reset_seen & ~acknowledge_sync;
      end
    endcase
  end

  always_ff @(posedge pclk) begin
    if (reset) begin
      state_q   <= IDLE;
      request_q <= 1'b0;
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q  <= fail | finish;
      pslverr_q <= fail;
      if (fail | finish) begin
        state_q   <= IDLE;
        request_q <= 1'b0;
      end else if (issue) begin
        state_q   <= WAIT;
        request_q <= 1'b1;
      end else if (start) begin
        state_q <= HOLD;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Held request and response data
  // --------------------------------------------------------------------------

  ore_clock_gate u_hold_gate (
    .clk       (pclk),
    .enable    (start | fail | finish),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    if (reset) begin
      index_q  <= '0;
      write_q  <= 1'b0;
      wdata_q  <= '0;
      prdata_q <= '0;
    end else begin
      if (start) begin
        index_q <= apb_paddr[5:2];
        write_q <= apb_pwrite;
        wdata_q <= apb_pwdata[SLICE_COUNT-1:0];
      end
      prdata_q <= finish ? response_data : 32'd0;
    end
  end

  assign request       = request_q;
  assign request_index = index_q;
  assign request_write = write_q;
  assign request_data  = wdata_q;
  assign apb_prdata    = prdata_q;
  assign apb_pready    = pready_q & ~response_mask;
  assign apb_pslverr   = pslverr_q & ~response_mask;

endmodule
