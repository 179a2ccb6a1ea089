--- a/rtl/kc_install.sv
+++ b/rtl/kc_install.sv
@@ -61,7 +61,13 @@
   // error events
   input  logic                  err_tag,
   input  logic                  err_counter,
-  input  logic                  err_corrected
+  input  logic                  err_corrected,
+
+  // bank results and the multiple-hit flag
+  input  logic [3:0]            res_valid,
+  input  logic [3:0][2:0]       res_code,
+  input  logic                  multi_hit_mask,
+  output logic                  multi_hit
 );
 
   import kc_pkg::*;
@@ -648,6 +654,33 @@
   end
 
   // ---------------------------------------------------------------------------
+  // Multiple hit
+  // ---------------------------------------------------------------------------
+
+  // A bank that answers neither MISS nor ECC holds the address, so two such
+  // banks in one slot mean that the address is stored twice.
+  logic [3:0] located;
+  logic       multi_hit_seen;
+  logic       multi_hit_q;
+
+  for (genvar b = 0; b < 4; b++) begin : g_located
+    assign located[b] = res_valid[b] & (res_code[b] != DROP_MISS) & (res_code[b] != DROP_ECC);
+  end
+
+  assign multi_hit_seen = (located[0] & located[1]) | (located[2] & located[3])
+                        | ((located[0] | located[1]) & (located[2] | located[3]));
+
+  // CLEAR_ERRORS clears the flag with the errors, and a hit in the same
+  // cycle keeps it set. The mask only stops new hits.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      multi_hit_q <= 1'b0;
+    end else begin
+      multi_hit_q <= (multi_hit_q & ~clear_errors) | (multi_hit_seen & ~multi_hit_mask);
+    end
+  end
+
+  // ---------------------------------------------------------------------------
   // Outputs
   // ---------------------------------------------------------------------------
 
@@ -656,6 +689,7 @@
   assign sts_key_addr = sts_key_addr_q;
   assign table_enable = enable_q;
   assign errors       = errors_q;
+  assign multi_hit    = multi_hit_q;
 
   assign op_valid  = op_valid_q;
   assign op_code   = op_code_q;
--- a/rtl/kc_ring_node.sv
+++ b/rtl/kc_ring_node.sv
@@ -36,11 +36,17 @@
   input  logic        core_in_reset,
   input  logic        core_enabled,
   input  logic        core_ready,
-  input  logic [2:0]  core_errors
+  input  logic [2:0]  core_errors,
+
+  // multiple-hit flag and its mask
+  input  logic        multi_hit,
+  output logic        multi_hit_mask
 );
 
   import kc_pkg::*;
 
+  localparam logic [7:0] REG_MULTI_HIT = REG_SPARE0;
+
   // ---------------------------------------------------------------------------
   // Frame tracking
   // ---------------------------------------------------------------------------
@@ -103,6 +109,7 @@
   logic [2:0][15:0] arg_addr_q;
   logic [2:0][15:0] arg_pn_q;
   logic [15:0]      cmd_q;
+  logic             multi_hit_mask_q;
   logic             status_new_q;
   logic             status_refused_q;
 
@@ -120,9 +127,10 @@
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      arg_addr_q <= '0;
-      arg_pn_q   <= '0;
-      cmd_q      <= '0;
+      arg_addr_q       <= '0;
+      arg_pn_q         <= '0;
+      cmd_q            <= '0;
+      multi_hit_mask_q <= 1'b0;
     end else if (write_word) begin
       case (frame_reg_q)
         REG_ARG_ADDR + 8'd0: arg_addr_q[0] <= ring_in_data;
@@ -132,6 +140,7 @@
         REG_ARG_PN + 8'd1:   arg_pn_q[1]   <= ring_in_data;
         REG_ARG_PN + 8'd2:   arg_pn_q[2]   <= ring_in_data;
         REG_CMD:             cmd_q         <= ring_in_data;
+        REG_MULTI_HIT:       multi_hit_mask_q <= ring_in_data[1];
         default: begin
         end
       endcase
@@ -166,6 +175,8 @@
   assign arg_addr   = arg_addr_q;
   assign arg_pn     = arg_pn_q;
 
+  assign multi_hit_mask = multi_hit_mask_q;
+
   // ---------------------------------------------------------------------------
   // Register reads
   // ---------------------------------------------------------------------------
@@ -190,8 +201,7 @@
       REG_KEY_ADDR:        read_value = {5'd0, status_key_addr};
       REG_ERRORS:          read_value = {13'd0, core_errors};
       REG_NODE:            read_value = {enumerated_q, 9'd0, node_addr_q};
-      // reserved for the multiple-hit flag
-      REG_SPARE0:          read_value = 16'd0;
+      REG_MULTI_HIT:       read_value = {14'd0, multi_hit_mask_q, multi_hit};
       default:             read_value = 16'd0;
     endcase
   end
--- a/rtl/kc_ring_sync.sv
+++ b/rtl/kc_ring_sync.sv
@@ -22,6 +22,8 @@
   input  logic        core_enable,
   input  logic        core_ready,
   input  logic [2:0]  core_errors,
+  input  logic        core_multi_hit,
+  output logic        core_multi_hit_mask,
 
   // ring domain
   input  logic        ring_clk,
@@ -50,7 +52,9 @@
   output logic        ring_core_in_reset,
   output logic        ring_core_enabled,
   output logic        ring_core_ready,
-  output logic [2:0]  ring_core_errors
+  output logic [2:0]  ring_core_errors,
+  input  logic        ring_multi_hit_mask,
+  output logic        ring_multi_hit
 );
 
   import kc_pkg::*;
@@ -424,4 +428,18 @@
     .q   (ring_core_level_sync)
   );
 
+  // The multiple-hit flag and its mask are registers of their own domains
+  // and cross as plain levels.
+  kc_sync u_sync_multi_hit (
+    .clk (ring_clk),
+    .d   (core_multi_hit),
+    .q   (ring_multi_hit)
+  );
+
+  kc_sync u_sync_multi_hit_mask (
+    .clk (clk),
+    .d   (ring_multi_hit_mask),
+    .q   (core_multi_hit_mask)
+  );
+
 endmodule
--- a/rtl/kc_slice.sv
+++ b/rtl/kc_slice.sv
@@ -197,6 +197,12 @@
   logic             ring_core_ready;
   logic [2:0]       ring_core_errors;
 
+  // multiple-hit flag and its mask
+  logic             multi_hit;
+  logic             multi_hit_mask;
+  logic             ring_multi_hit;
+  logic             ring_multi_hit_mask;
+
   // ---------------------------------------------------------------------------
   // Lookup interface
   // ---------------------------------------------------------------------------
@@ -311,7 +317,11 @@
     .pro_slot      (pro_slot),
     .err_tag       (err_tag),
     .err_counter   (err_counter),
-    .err_corrected (err_corrected)
+    .err_corrected (err_corrected),
+    .res_valid      (bank_res_valid),
+    .res_code       (bank_res_code),
+    .multi_hit_mask (multi_hit_mask),
+    .multi_hit      (multi_hit)
   );
 
   // ---------------------------------------------------------------------------
@@ -345,7 +355,9 @@
     .core_in_reset   (ring_core_in_reset),
     .core_enabled    (ring_core_enabled),
     .core_ready      (ring_core_ready),
-    .core_errors     (ring_core_errors)
+    .core_errors     (ring_core_errors),
+    .multi_hit       (ring_multi_hit),
+    .multi_hit_mask  (ring_multi_hit_mask)
   );
 
   kc_ring_sync u_ring_sync (
@@ -365,6 +377,8 @@
     .core_enable          (table_enable),
     .core_ready           (lkp_ready),
     .core_errors          (table_errors),
+    .core_multi_hit       (multi_hit),
+    .core_multi_hit_mask  (multi_hit_mask),
     .ring_clk             (ring_clk),
     .ring_rst_n           (ring_rst_sync_n),
     .ring_cmd_start       (ring_cmd_start),
@@ -387,7 +401,9 @@
     .ring_core_in_reset   (ring_core_in_reset),
     .ring_core_enabled    (ring_core_enabled),
     .ring_core_ready      (ring_core_ready),
-    .ring_core_errors     (ring_core_errors)
+    .ring_core_errors     (ring_core_errors),
+    .ring_multi_hit_mask  (ring_multi_hit_mask),
+    .ring_multi_hit       (ring_multi_hit)
   );
 
   // ---------------------------------------------------------------------------
