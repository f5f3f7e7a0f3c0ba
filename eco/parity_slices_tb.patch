# ============================================================================
# parity_slices_tb.patch    PARITY_SLICES checks in the bench and reference model
# ============================================================================
--- a/model/ore_ref_model.sv
+++ b/model/ore_ref_model.sv
@@ -15,6 +15,7 @@
   localparam bit [11:0] ADDR_STATUS          = 12'h004;
   localparam bit [11:0] ADDR_PROTOCOL_ERRORS = 12'h008;
   localparam bit [11:0] ADDR_PARITY_ERRORS   = 12'h00C;
+  localparam bit [11:0] ADDR_PARITY_SLICES   = 12'h010;
   localparam bit [11:0] ADDR_POOL_STATUS     = 12'h020;
 
   typedef struct packed {
@@ -72,6 +73,7 @@
     bit [6:0]  requests [$];
     bit [31:0] protocol_errors;
     bit [31:0] parity_errors;
+    bit [7:0]  parity_slices;
     int        discarded_by_kind [6];
 
     // Parts stored with a flipped bit, keyed by queue, number and part, with
@@ -115,6 +117,7 @@
       frag_reserve    = 7;
       protocol_errors = '0;
       parity_errors   = '0;
+      parity_slices   = '0;
       parity_flip.delete();
       parity_cut.delete();
       for (int k = 0; k < 6; k++)
@@ -414,6 +417,7 @@
         parity_flip.delete({queue, number, 3'(index)});
         if (parity_errors != '1)
           parity_errors++;
+        parity_slices[slice] = 1'b1;
       end
       cut = parity_cut.exists({queue, number, 3'(index)});
       parity_cut.delete({queue, number, 3'(index)});
@@ -482,7 +486,8 @@
       if (address[1:0] != 2'b00)
         return 1'b0;
       if (address == ADDR_FRAG_RESERVE || address == ADDR_STATUS ||
-          address == ADDR_PROTOCOL_ERRORS || address == ADDR_PARITY_ERRORS)
+          address == ADDR_PROTOCOL_ERRORS || address == ADDR_PARITY_ERRORS ||
+          address == ADDR_PARITY_SLICES)
         return 1'b1;
       return address >= ADDR_POOL_STATUS && address < ADDR_POOL_STATUS + 12'h020;
     endfunction
@@ -513,6 +518,7 @@
         ADDR_STATUS:          return status();
         ADDR_PROTOCOL_ERRORS: return protocol_errors;
         ADDR_PARITY_ERRORS:   return parity_errors;
+        ADDR_PARITY_SLICES:   return 32'(parity_slices);
         default:              return pool_status(int'(address[4:2]));
       endcase
     endfunction
@@ -529,6 +535,7 @@
         end
         ADDR_PROTOCOL_ERRORS: protocol_errors = '0;
         ADDR_PARITY_ERRORS:   parity_errors   = '0;
+        ADDR_PARITY_SLICES:   parity_slices   = parity_slices & ~data[7:0];
         default: ;
       endcase
     endfunction
--- a/tb/ore_top_tb.sv
+++ b/tb/ore_top_tb.sv
@@ -90,6 +90,11 @@
   localparam int APB_ACCESS_LIMIT = 24;
   localparam int MAX_ERRORS       = 30;
 
+  // The meeting trials put the parity error 3 to 10 clk cycles behind the
+  // clearing write, and the two reach the register in one cycle at 7
+  localparam int MEETING_FIRST    = 3;
+  localparam int MEETING_DELAYS   = 8;
+
   // SRAM model: a written word with this in bits 79 to 16 has the bit named
   // by bits 6 to 0 stored inverted, and with the pair signature also the bit
   // named by bits 14 to 8
@@ -963,6 +968,7 @@
     read_settled(ADDR_STATUS);
     read_settled(ADDR_PROTOCOL_ERRORS);
     read_settled(ADDR_PARITY_ERRORS);
+    read_settled(ADDR_PARITY_SLICES);
     for (int s = 0; s < 8; s++)
       read_settled(ADDR_POOL_STATUS + 12'(4 * s));
   endtask
@@ -2565,14 +2571,19 @@
   // One part of a completion carries the SRAM model's fault signature, so
   // the model stores it with one bit flipped, and the reference model
   // expects its release as stored and a parity error.
-  task automatic send_with_parity_error(int port, bit [6:0] queue, bit [6:0] number, int count,
-                                        int index, int bit_index);
+  function automatic void plant_parity_error(int port, bit [6:0] queue, bit [6:0] number, int count,
+                                            int index, int bit_index);
     int index_in_queue;
     send(port, queue, number, count);
     index_in_queue = port_queue[port].size() - count + index;
     port_queue[port][index_in_queue].payload[79:16] = FAULT_SIGNATURE;
     port_queue[port][index_in_queue].payload[6:0]   = 7'(bit_index);
     model.expect_parity_error(queue, number, index, bit_index);
+  endfunction
+
+  task automatic send_with_parity_error(int port, bit [6:0] queue, bit [6:0] number, int count,
+                                        int index, int bit_index);
+    plant_parity_error(port, queue, number, count, index, bit_index);
     settle(300, "parity error");
   endtask
 
@@ -2667,9 +2678,9 @@
   endtask
 
   task automatic run_registers();
-    bit [11:0] unmapped [10] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h100,
-                                 12'h800, 12'hFFC, 12'h03D};
-    bit [11:0] misaligned [6] = '{12'h001, 12'h002, 12'h003, 12'h009, 12'h022, 12'h00E};
+    bit [11:0] unmapped [9] = '{12'h014, 12'h018, 12'h01C, 12'h040, 12'h044, 12'h100, 12'h800,
+                                12'hFFC, 12'h03D};
+    bit [11:0] misaligned [7] = '{12'h001, 12'h002, 12'h003, 12'h009, 12'h022, 12'h00E, 12'h013};
     number_t   numbers [$];
 
     // reset values
@@ -2677,6 +2688,7 @@
     read_expect(ADDR_STATUS, 32'd0);
     read_expect(ADDR_PROTOCOL_ERRORS, 32'd0);
     read_expect(ADDR_PARITY_ERRORS, 32'd0);
+    read_expect(ADDR_PARITY_SLICES, 32'd0);
     for (int s = 0; s < 8; s++)
       read_expect(ADDR_POOL_STATUS + 12'(4 * s), 32'h0100_0100);
 
@@ -2762,10 +2774,272 @@
     read_expect(ADDR_PROTOCOL_ERRORS, 32'd1);
     write_frag_reserve(7);
     chain_cut_by_parity();
+    parity_slices_checks();
     final_checks("registers");
   endtask
 
   // ==========================================================================
+  // Run: parity_slices
+  // ==========================================================================
+  realtime clk_rise_time;
+
+  always @(posedge clk)
+    clk_rise_time = $realtime;
+
+  // releases of words stored with a flipped bit, by slice
+  longint fault_release_cycle    [8];
+  bit     fault_release_in_reset [8];
+
+  always @(posedge clk)
+    for (int p = 0; p < 4; p++)
+      if (rel_valid[p] === 1'b1 && rel_ready[p] === 1'b1 && rel_event[p][79:16] === FAULT_SIGNATURE) begin
+        fault_release_cycle[rel_event[p][95:93]]    = cycle;
+        fault_release_in_reset[rel_event[p][95:93]] = presetn !== 1'b1;
+      end
+
+  task automatic parity_error_in_slice(int slice);
+    number_t number;
+    request_for(7'(16 * slice + 5));
+    wait_grants(grants_seen + 1, 200, "parity slices");
+    number = take_grant();
+    send_with_parity_error(slice % 4, number.queue, number.number, 1, 0, 3);
+  endtask
+
+  // The write starts at a pclk edge that lies well clear of every clk edge,
+  // so it reaches the core at the same clk edge in every trial. A one-beat
+  // completion with a bad slot follows the write by a number of clk cycles
+  // that each trial moves by one. With more than one slice, queue + 16k of
+  // slice k enters on port k in the same cycle.
+  task automatic meeting_trial(bit [11:0] address, bit [31:0] data, bit [6:0] queue, int slices,
+                               int delay, output bit [31:0] after);
+    number_t   numbers [4];
+    bit [31:0] unused;
+    bit        error;
+    bit        done;
+    for (int k = 0; k < slices; k++)
+      request_for(queue + 7'(16 * k));
+    wait_grants(grants_seen + slices, 200, "meeting");
+    for (int k = 0; k < slices; k++)
+      numbers[k] = take_grant();
+    do
+      @(posedge pclk);
+    while ($realtime - clk_rise_time < 0.15 || $realtime - clk_rise_time > 1.0);
+    fork
+      apb_access(1'b1, address, data, unused, error, done);
+      begin
+        repeat (delay + 1)
+          @(posedge clk);
+        @(negedge clk);
+        for (int k = 0; k < slices; k++)
+          plant_parity_error(k, numbers[k].queue, numbers[k].number, 1, 0, 3);
+      end
+    join
+    if (error || !done)
+      fail($sformatf("meeting write to %h ended with pslverr %b, answered %b", address, error, done));
+    settle(300, "meeting");
+    apb_read(address, after, error);
+    if (error)
+      fail($sformatf("meeting read of %h ended with pslverr", address));
+  endtask
+
+  // A clear of PARITY_ERRORS keeps an error counted in its own cycle, so the
+  // counter trials mark the delay of each meeting. A PARITY_SLICES bit must
+  // stay set at exactly the same delays.
+  task automatic set_meets_clear();
+    bit [31:0] count;
+    bit [31:0] bits;
+    bit        counted [MEETING_DELAYS];
+    bit        kept    [MEETING_DELAYS];
+    int        crossings;
+
+    for (int k = 0; k < MEETING_DELAYS; k++) begin
+      write_expect(ADDR_PARITY_ERRORS, 32'd0);
+      meeting_trial(ADDR_PARITY_ERRORS, 32'hFFFF_FFFF, 7'd33, 1, MEETING_FIRST + k, count);
+      write_expect(ADDR_PARITY_SLICES, 32'hFF);
+      meeting_trial(ADDR_PARITY_SLICES, 32'h0000_0004, 7'd34, 1, MEETING_FIRST + k, bits);
+      if (count > 1 || (bits & ~32'h0000_0004) != '0)
+        fail($sformatf("meeting at delay %0d: PARITY_ERRORS %0d, PARITY_SLICES %h", MEETING_FIRST + k,
+                       count, bits));
+      counted[k] = count == 1;
+      kept[k]    = bits[2];
+      write_expect(ADDR_PARITY_ERRORS, 32'd0);
+      write_expect(ADDR_PARITY_SLICES, 32'hFF);
+    end
+
+    crossings = 0;
+    for (int k = 0; k < MEETING_DELAYS; k++) begin
+      if (kept[k] != counted[k])
+        fail($sformatf("meeting at delay %0d: PARITY_SLICES bit %b where the counter kept %b",
+                       MEETING_FIRST + k, kept[k], counted[k]));
+      if (k > 0 && counted[k] != counted[k - 1])
+        crossings++;
+    end
+    if (crossings != 1 || counted[0])
+      fail($sformatf("meeting delays %0d to %0d: the counter changed %0d times, first %b", MEETING_FIRST,
+                     MEETING_FIRST + MEETING_DELAYS - 1, crossings, counted[0]));
+    for (int k = 0; k < MEETING_DELAYS; k++)
+      $display("Meeting delay %0d: PARITY_ERRORS kept %b, PARITY_SLICES kept %b", MEETING_FIRST + k,
+               counted[k], kept[k]);
+  endtask
+
+  // Bad words of slices 1 to 4 meet a clear of PARITY_ERRORS, which keeps
+  // only those read in the cycle of the clear or later. The counter goes
+  // from 0 straight to 4 between two delays only when the four words are
+  // read in one cycle, and every trial must set all four bits.
+  task automatic parity_errors_in_one_cycle();
+    bit [31:0] count;
+    int        crossing;
+
+    crossing = -1;
+    for (int k = 0; k < MEETING_DELAYS; k++) begin
+      write_expect(ADDR_PARITY_ERRORS, 32'd0);
+      meeting_trial(ADDR_PARITY_ERRORS, 32'hFFFF_FFFF, 7'd25, 4, MEETING_FIRST + k, count);
+      read_expect(ADDR_PARITY_SLICES, 32'h0000_001E);
+      $display("Four slices at delay %0d: PARITY_ERRORS %0d", MEETING_FIRST + k, count);
+      if (count != 0 && count != 4)
+        fail($sformatf("four slices at delay %0d: PARITY_ERRORS %0d, the reads fell in more than one cycle",
+                       MEETING_FIRST + k, count));
+      if (count == 4 && crossing < 0)
+        crossing = k;
+      if (count == 0 && crossing >= 0)
+        fail($sformatf("four slices at delay %0d: PARITY_ERRORS 0 after 4 at delay %0d", MEETING_FIRST + k,
+                       MEETING_FIRST + crossing));
+      write_expect(ADDR_PARITY_ERRORS, 32'd0);
+      write_expect(ADDR_PARITY_SLICES, 32'hFF);
+    end
+    if (crossing <= 0)
+      fail($sformatf("four slices: PARITY_ERRORS did not go from 0 to 4 between delays %0d and %0d",
+                     MEETING_FIRST, MEETING_FIRST + MEETING_DELAYS - 1));
+  endtask
+
+  // Accesses from the first pclk cycle after a core reset either end with
+  // pslverr and data 0 or see the cleared register.
+  task automatic access_after_core_reset(bit write);
+    bit [31:0] value;
+    bit        error;
+    bit        answered;
+    core_reset_assert();
+    step(ENTRY_CYCLES + 6);
+    core_reset_release();
+    if (write) begin
+      apb_write(ADDR_PARITY_SLICES, 32'hFF, error);
+      $display("PARITY_SLICES write in the first cycle after a core reset: pslverr %b", error);
+    end
+    answered = 1'b0;
+    for (int k = 0; k < 12 && !answered; k++) begin
+      apb_read(ADDR_PARITY_SLICES, value, error);
+      if (value !== '0)
+        fail($sformatf("PARITY_SLICES read %h with pslverr %b after a core reset", value, error));
+      if (k == 0 && !write)
+        $display("PARITY_SLICES read in the first cycle after a core reset: pslverr %b", error);
+      answered = !error;
+    end
+    if (!answered)
+      fail("PARITY_SLICES still answers pslverr after a core reset");
+    wait_core_reset_seen();
+    read_expect(ADDR_PARITY_SLICES, 32'd0);
+  endtask
+
+  task automatic parity_slices_checks();
+    bit [31:0] value;
+    bit        error;
+    bit        done;
+    longint    sent;
+
+    read_expect(ADDR_PARITY_SLICES, 32'd0);
+    write_expect(ADDR_PARITY_SLICES, 32'hFFFF_FFFF);
+    read_expect(ADDR_PARITY_SLICES, 32'd0);
+    read_expect(12'h014, 32'd0, 1'b1);
+    write_expect(12'h01C, 32'hFFFF_FFFF, 1'b1);
+
+    // one error in each slice, each bit holding
+    for (int s = 0; s < 8; s++) begin
+      parity_error_in_slice(s);
+      read_settled(ADDR_PARITY_SLICES);
+      read_settled(ADDR_PARITY_ERRORS);
+    end
+    step(400);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_00FF);
+
+    // writes to POOL_STATUS_4 (index 12) and FRAG_RESERVE keep the bits
+    write_expect(ADDR_POOL_STATUS + 12'h010, 32'hFFFF_FFFF);
+    read_settled(ADDR_POOL_STATUS + 12'h010);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_00FF);
+    write_frag_reserve(32'h0000_00F8);
+    read_expect(ADDR_FRAG_RESERVE, 32'd0);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_00FF);
+    write_frag_reserve(7);
+    read_expect(ADDR_FRAG_RESERVE, 32'd7);
+    read_settled(ADDR_STATUS);
+
+    // a read clears nothing, whatever apb_pwdata holds
+    apb_access(1'b0, ADDR_PARITY_SLICES, 32'hFFFF_FFFF, value, error, done);
+    if (error || value !== 32'h0000_00FF)
+      fail($sformatf("PARITY_SLICES read with ones on apb_pwdata gave %h pslverr %b", value, error));
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_00FF);
+
+    // zeros keep, ones clear, bits 31 to 8 ignored
+    write_expect(ADDR_PARITY_SLICES, 32'h0000_0000);
+    write_expect(ADDR_PARITY_SLICES, 32'hFFFF_FF00);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_00FF);
+    write_expect(ADDR_PARITY_SLICES, 32'h0000_00A5);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_005A);
+    write_expect(ADDR_PARITY_SLICES, 32'h0000_005A);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_0000);
+    read_settled(ADDR_PARITY_ERRORS);
+
+    parity_errors_in_one_cycle();
+    set_meets_clear();
+
+    // an APB reset alone keeps the bits, and accesses in the first cycle
+    // after it are served
+    parity_error_in_slice(2);
+    parity_error_in_slice(5);
+    apb_reset_assert();
+    repeat (3)
+      @(posedge pclk);
+    apb_reset_release();
+    @(posedge pclk);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_0024);
+    apb_reset_assert();
+    repeat (3)
+      @(posedge pclk);
+    apb_reset_release();
+    @(posedge pclk);
+    write_expect(ADDR_PARITY_SLICES, 32'h0000_0004);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_0020);
+
+    // A word read while presetn is low sets its bit, which reads back once
+    // the APB reset has ended. The bad word is sent after presetn falls and
+    // must be released before it rises, so its read lies inside the reset.
+    apb_reset_assert();
+    sent = cycle;
+    fault_release_cycle[1] = -1;
+    parity_error_in_slice(1);
+    if (fault_release_cycle[1] <= sent || !fault_release_in_reset[1])
+      fail($sformatf("bad word of slice 1 sent in cycle %0d of an APB reset, released in cycle %0d, %s", sent,
+                     fault_release_cycle[1], fault_release_in_reset[1] ? "presetn low" : "presetn high"));
+    apb_reset_release();
+    @(posedge pclk);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_0022);
+
+    // a core reset clears them
+    access_after_core_reset(1'b0);
+    parity_error_in_slice(7);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_0080);
+    access_after_core_reset(1'b1);
+    parity_error_in_slice(6);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_0040);
+    write_expect(ADDR_PARITY_SLICES, 32'h0000_0040);
+    read_expect(ADDR_PARITY_SLICES, 32'h0000_0000);
+  endtask
+
+  task automatic run_parity_slices();
+    parity_slices_checks();
+    final_checks("parity slices");
+  endtask
+
+  // ==========================================================================
   // Run: random
   // ==========================================================================
   task automatic run_random();
@@ -2977,6 +3251,8 @@
       run_apb_reset();
     else if (test_name == "registers")
       run_registers();
+    else if (test_name == "parity_slices")
+      run_parity_slices();
     else if (test_name == "random")
       run_random();
     else
