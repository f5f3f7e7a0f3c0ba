// ============================================================================
// ore_apb_reset_tb.sv    APB reset reaches the APB slave at pclk edges only
// ============================================================================

// The slave's registers take the reset synchronously, each through its own
// branch of the reset net. A change between pclk edges reaches some of them
// before an edge and others after it, which a zero-delay run at the ports
// can't show, so the reset is watched at the slave's port.

`timescale 1ns/1ps

module ore_apb_reset_tb;

  localparam real CLK_PERIOD   = 1.25;
  localparam real PCLK_PERIOD  = 10.0;
  localparam real PCLK_START   = 3.3;
  localparam int  RESETS       = 96;
  localparam int  ACCESS_LIMIT = 24;
  localparam int  WAIT_LIMIT   = 40;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

  // --------------------------------------------------------------------------
  // Clocks, asynchronous to each other
  // --------------------------------------------------------------------------

  initial begin
    clk = 1'b0;
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    pclk = 1'b0;
    #(PCLK_START);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  // --------------------------------------------------------------------------
  // Design, with the core side idle
  // --------------------------------------------------------------------------

  ore_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .scan_in       (36'd0),
    .scan_out      (),
    .cmp0_valid    (1'b0),
    .cmp0_ready    (),
    .cmp0_first    (1'b0),
    .cmp0_last     (1'b0),
    .cmp0_queue    (7'd0),
    .cmp0_seq      (6'd0),
    .cmp0_event    (96'd0),
    .cmp0_dest     (8'd0),
    .cmp1_valid    (1'b0),
    .cmp1_ready    (),
    .cmp1_first    (1'b0),
    .cmp1_last     (1'b0),
    .cmp1_queue    (7'd0),
    .cmp1_seq      (6'd0),
    .cmp1_event    (96'd0),
    .cmp1_dest     (8'd0),
    .cmp2_valid    (1'b0),
    .cmp2_ready    (),
    .cmp2_first    (1'b0),
    .cmp2_last     (1'b0),
    .cmp2_queue    (7'd0),
    .cmp2_seq      (6'd0),
    .cmp2_event    (96'd0),
    .cmp2_dest     (8'd0),
    .cmp3_valid    (1'b0),
    .cmp3_ready    (),
    .cmp3_first    (1'b0),
    .cmp3_last     (1'b0),
    .cmp3_queue    (7'd0),
    .cmp3_seq      (6'd0),
    .cmp3_event    (96'd0),
    .cmp3_dest     (8'd0),
    .rel0_valid    (),
    .rel0_ready    (1'b1),
    .rel0_event    (),
    .rel0_dest     (),
    .rel1_valid    (),
    .rel1_ready    (1'b1),
    .rel1_event    (),
    .rel1_dest     (),
    .rel2_valid    (),
    .rel2_ready    (1'b1),
    .rel2_event    (),
    .rel2_dest     (),
    .rel3_valid    (),
    .rel3_ready    (1'b1),
    .rel3_event    (),
    .rel3_dest     (),
    .seq_req_valid (1'b0),
    .seq_req_ready (),
    .seq_req_queue (7'd0),
    .seq_gnt_valid (),
    .seq_gnt_ready (1'b1),
    .seq_gnt_num   (),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  // --------------------------------------------------------------------------
  // Watch: the reset at the APB slave changes only at rising edges of pclk,
  // rises at the first edge after presetn falls and falls at the second edge
  // after presetn rises
  // --------------------------------------------------------------------------

  realtime last_edge;
  bit      watching;
  int      edge_changes;
  int      between_changes;
  int      rises;
  int      releases;
  int      edges_since_fall;
  int      edges_since_rise;

  always @(negedge presetn) edges_since_fall = 0;
  always @(posedge presetn) edges_since_rise = 0;

  always @(posedge pclk) begin
    last_edge = $realtime;
    edges_since_fall++;
    edges_since_rise++;
  end

  always @(dut.u_apb_regs.reset) begin
    if (watching) begin
      if ($isunknown(dut.u_apb_regs.reset)) begin
        $display("APBRESET unknown reset at %0.3f ns", $realtime);
      end else begin
        if ($realtime == last_edge) begin
          edge_changes++;
        end else begin
          between_changes++;
          $display("APBRESET between edges: %s at %0.3f ns, %0.3f ns after the edge at %0.3f ns",
                   dut.u_apb_regs.reset ? "rise" : "fall", $realtime, $realtime - last_edge, last_edge);
        end
        if (dut.u_apb_regs.reset) begin
          rises++;
          if (edges_since_fall != 1)
            $display("APBRESET rise %0d edges after the fall of presetn, at %0.3f ns", edges_since_fall, $realtime);
        end else begin
          releases++;
          if (!presetn || edges_since_rise != 2)
            $display("APBRESET fall %0d edges after the rise of presetn, at %0.3f ns", presetn ? edges_since_rise : 0,
                     $realtime);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // APB requester: accesses back to back, abandoned by an APB reset, and
  // none started while presetn is low or at the first edge after it
  // --------------------------------------------------------------------------

  int  completed;
  int  abandoned;
  int  holdoff;
  int  waited;

  // Valid registers lie at 0x000 to 0x010 and 0x020 to 0x03C. Writes go to
  // PROTOCOL_ERRORS, STATUS and the counters only, so the core keeps its
  // FRAG_RESERVE and the slices keep running.
  function automatic logic [11:0] pick_address(bit write);
    int unsigned choice;
    choice = $urandom_range(0, 5);
    if (write) return choice < 3 ? 12'h008 : 12'h00c;
    return choice < 3 ? 12'(4 * $urandom_range(0, 4)) : 12'(12'h020 + 4 * $urandom_range(0, 7));
  endfunction

  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      if (apb_psel) abandoned++;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      holdoff     <= 1;
      waited      <= 0;
    end else if (holdoff > 0) begin
      holdoff <= holdoff - 1;
    end else if (apb_psel && waited >= ACCESS_LIMIT) begin
      // Interface Specification, section 10.2
      $display("APBRESET stuck: access not answered within %0d cycles, at %0.3f ns", ACCESS_LIMIT, $realtime);
      apb_psel <= 1'b0;
      waited   <= 0;
    end else if (!apb_psel || (apb_penable && apb_pready)) begin
      if (apb_psel) completed++;
      waited      <= 0;
      // Mostly a new setup phase at once, so setup edges meet the falls
      apb_psel    <= $urandom_range(0, 7) != 0;
      apb_penable <= 1'b0;
      apb_pwrite  <= $urandom_range(0, 1);
      apb_paddr   <= pick_address(1'b1);
      apb_pwdata  <= $urandom;
    end else begin
      apb_penable <= 1'b1;
      waited      <= waited + 1;
    end
  end

  // Reads take their address here, after the write flag is known
  always @(negedge pclk) begin
    if (apb_psel && !apb_penable && !apb_pwrite) apb_paddr <= pick_address(1'b0);
  end

  // --------------------------------------------------------------------------
  // presetn falls at every point of a pclk cycle
  // --------------------------------------------------------------------------

  int falls;
  int before_setup;
  int after_release;
  int mid_cycle;

  task automatic fall_at(realtime delay, realtime width);
    #(delay);
    presetn = 1'b0;
    #(width);
    presetn = 1'b1;
  endtask

  // Waits up to WAIT_LIMIT edges for the slave's reset to reach a value,
  // and reads it just after each edge
  task automatic wait_reset(logic value, output bit reached);
    reached = 1'b0;
    for (int n = 0; n < WAIT_LIMIT && !reached; n++) begin
      @(posedge pclk);
      #0.1;
      reached = dut.u_apb_regs.reset === value;
    end
    if (!reached) $display("APBRESET stuck: reset not %b within %0d edges, at %0.3f ns", value, WAIT_LIMIT, $realtime);
  endtask

  task automatic report();
    watching = 1'b0;
    $display("APBRESET %0d falls of presetn: %0d before a setup edge, %0d in mid-cycle, %0d after a release",
             falls, before_setup, mid_cycle, after_release);
    $display("APBRESET %0d rises and %0d falls of the slave's reset, %0d changes at pclk edges, %0d between edges",
             rises, releases, edge_changes, between_changes);
    $display("APBRESET %0d accesses completed, %0d abandoned", completed, abandoned);
    $display("APBRESET DONE");
    $finish;
  endtask

  initial begin
    realtime width;
    bit      reached;
    watching        = 1'b0;
    edge_changes    = 0;
    between_changes = 0;
    rises           = 0;
    releases        = 0;
    completed       = 0;
    abandoned       = 0;
    waited          = 0;
    falls           = 0;
    before_setup    = 0;
    after_release   = 0;
    mid_cycle       = 0;
    apb_psel        = 1'b0;
    apb_penable     = 1'b0;
    apb_pwrite      = 1'b0;
    apb_paddr       = '0;
    apb_pwdata      = '0;
    rst_n           = 1'b0;
    presetn         = 1'b0;

    // Both resets from the start, long enough for every pipeline stage
    #(8 * PCLK_PERIOD);
    rst_n   = 1'b1;
    presetn = 1'b1;
    #(60 * PCLK_PERIOD);
    watching = 1'b1;

    for (int i = 0; i < RESETS; i++) begin
      // Pulses from 0.3 ns to three cycles, which never end on an edge
      width = 0.03 + ((i % 4 == 0) ? 0.3 + 0.1 * $urandom_range(0, 60) : 0.1 * $urandom_range(10, 300));
      case (i % 3)
        0: begin
          // 0.05 to 0.3 ns before the edge that samples a setup phase, read
          // just after an edge, once the requester has driven it
          reached = 1'b0;
          for (int n = 0; n < WAIT_LIMIT && !reached; n++) begin
            @(posedge pclk);
            #0.1;
            reached = apb_psel && !apb_penable;
          end
          if (!reached) begin
            $display("APBRESET stuck: no setup phase within %0d edges, at %0.3f ns", WAIT_LIMIT, $realtime);
            report();
          end
          before_setup++;
          fall_at(PCLK_PERIOD - 0.1 - 0.05 * $urandom_range(1, 6), width);
        end
        1: begin
          // Anywhere in a cycle, at 0.1 ns steps from just after the edge
          @(posedge pclk);
          mid_cycle++;
          fall_at(0.1 * $urandom_range(1, 99), width);
        end
        default: begin
          // In the cycle after the release of the last reset
          wait_reset(1'b1, reached);
          if (reached) wait_reset(1'b0, reached);
          if (!reached) report();
          after_release++;
          fall_at(0.1 * $urandom_range(0, 97), width);
        end
      endcase
      falls++;

      // Accesses run for a while before the next fall, except before a fall
      // in the cycle after a release
      if (i % 3 != 1) repeat ($urandom_range(3, 12)) @(posedge pclk);
    end

    repeat (8) @(posedge pclk);
    report();
  end

endmodule
