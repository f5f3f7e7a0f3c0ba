# ============================================================================
# parity_slices_rtl.patch    PARITY_SLICES register, RTL change
# ============================================================================
--- a/rtl/ore_apb_regs.sv
+++ b/rtl/ore_apb_regs.sv
@@ -24,7 +24,7 @@
   output logic                    request,
   output logic [3:0]              request_index,
   output logic                    request_write,
-  output logic [RESERVE_BITS-1:0] request_data,
+  output logic [SLICE_COUNT-1:0]  request_data,
   input  logic                    acknowledge,
   input  logic [31:0]             response_data
 );
@@ -42,7 +42,7 @@
   logic                    reset_hit_q;
   logic [3:0]              index_q;
   logic                    write_q;
-  logic [RESERVE_BITS-1:0] wdata_q;
+  logic [SLICE_COUNT-1:0]  wdata_q;
   logic [31:0]             prdata_q;
 
   logic                    acknowledge_sync;
@@ -64,10 +64,10 @@
   // Access decode
   // --------------------------------------------------------------------------
 
-  // Registers sit at 0x000 to 0x00C and 0x020 to 0x03C, word aligned
+  // Registers sit at 0x000 to 0x010 and 0x020 to 0x03C, word aligned
   assign address_ok = (apb_paddr[11:6] == 6'd0)
                     & (apb_paddr[1:0] == 2'd0)
-                    & (apb_paddr[5:4] != 2'b01);
+                    & ((apb_paddr[5:4] != 2'b01) | (apb_paddr[3:2] == 2'd0));
 
   // An access is taken at its setup phase, so one that was cut by an APB
   // reset is never answered
@@ -151,7 +151,7 @@
       if (start) begin
         index_q <= apb_paddr[5:2];
         write_q <= apb_pwrite;
-        wdata_q <= apb_pwdata[RESERVE_BITS-1:0];
+        wdata_q <= apb_pwdata[SLICE_COUNT-1:0];
       end
       prdata_q <= finish ? response_data : 32'd0;
     end
--- a/rtl/ore_core_regs.sv
+++ b/rtl/ore_core_regs.sv
@@ -13,7 +13,7 @@
   input  logic                                        request,
   input  logic [3:0]                                  request_index,
   input  logic                                        request_write,
-  input  logic [RESERVE_BITS-1:0]                     request_data,
+  input  logic [SLICE_COUNT-1:0]                      request_data,
   output logic                                        acknowledge,
   output logic [31:0]                                 response_data,
 
@@ -35,6 +35,7 @@
   localparam logic [3:0] INDEX_STATUS          = 4'd1;
   localparam logic [3:0] INDEX_PROTOCOL_ERRORS = 4'd2;
   localparam logic [3:0] INDEX_PARITY_ERRORS   = 4'd3;
+  localparam logic [3:0] INDEX_PARITY_SLICES   = 4'd4;
 
   // Count plus up to eight, held at all ones. The carry into the upper
   // bits is one AND tree, so the add stays shallow.
@@ -199,6 +200,26 @@
   end
 
   // --------------------------------------------------------------------------
+  // PARITY_SLICES
+  // --------------------------------------------------------------------------
+
+  // Write one to clear. A parity pulse in the cycle of the clearing write
+  // sets its bit all the same, so no error goes unseen.
+  logic [SLICE_COUNT-1:0] parity_slices_q;
+  logic [SLICE_COUNT-1:0] parity_slices_clear;
+
+  assign parity_slices_clear = {SLICE_COUNT{write_access & (request_index == INDEX_PARITY_SLICES)}}
+                             & request_data;
+
+  always_ff @(posedge clk) begin
+    if (in_reset) begin
+      parity_slices_q <= '0;
+    end else begin
+      parity_slices_q <= parity_pulse_q | (parity_slices_q & ~parity_slices_clear);
+    end
+  end
+
+  // --------------------------------------------------------------------------
   // FRAG_RESERVE and the response
   // --------------------------------------------------------------------------
 
@@ -217,6 +238,7 @@
       INDEX_STATUS:          read_data[SLICE_COUNT-1:0]  = stat_reserve_pending;
       INDEX_PROTOCOL_ERRORS: read_data                   = protocol_count_q;
       INDEX_PARITY_ERRORS:   read_data                   = parity_count_q;
+      INDEX_PARITY_SLICES:   read_data[SLICE_COUNT-1:0]  = parity_slices_q;
       default: begin
         read_data[0 +: POOL_COUNT_BITS]  = stat_pool_free[pool_slice];
         read_data[16 +: POOL_COUNT_BITS] = stat_credits_free[pool_slice];
@@ -236,7 +258,7 @@
     if (in_reset) begin
       frag_reserve_q <= RESERVE_BITS'(RESERVE_RESET);
     end else if (write_access & (request_index == INDEX_FRAG_RESERVE)) begin
-      frag_reserve_q <= request_data;
+      frag_reserve_q <= request_data[RESERVE_BITS-1:0];
     end
   end
 
--- a/rtl/ore_top.sv
+++ b/rtl/ore_top.sv
@@ -376,7 +376,7 @@
   logic                    request;
   logic [3:0]              request_index;
   logic                    request_write;
-  logic [RESERVE_BITS-1:0] request_data;
+  logic [SLICE_COUNT-1:0]  request_data;
   logic                    acknowledge;
   logic [31:0]             response_data;
 
