# ---------------------------------------------------------------------------
# kc_bank.patch : group-flag match in the key bank
# ---------------------------------------------------------------------------
--- a/rtl/kc_bank.sv
+++ b/rtl/kc_bank.sv
@@ -42,6 +42,9 @@
 
   assign scan_out = '0;
 
+  // drop reason of a slot whose flag disagrees with the group bit
+  localparam logic [2:0] DROP_FLAG_MISMATCH = 3'd6;
+
   // -------------------------------------------------------------------------
   // Stage 3: input registers, hash, macro addresses and enables
   // -------------------------------------------------------------------------
@@ -51,6 +54,7 @@
   logic                      s3_sel;
   logic [ADDR_BITS-1:0]      s3_addr;
   logic [1:0]                s3_key_id;
+  logic                      s3_group;
   logic [WAY_BITS-1:0]       s3_way;
   logic [ENTRY_BITS-1:0]     s3_entry;
   logic [2:0]                s3_row;
@@ -67,6 +71,7 @@
     s3_sel    <= req_sel;
     s3_addr   <= req_addr;
     s3_key_id <= req_key_id;
+    s3_group  <= req_group;
     s3_way    <= req_way;
     s3_entry  <= req_entry;
     s3_row    <= req_row;
@@ -198,6 +203,7 @@
   logic                   s4_lookup;
   logic [ADDR_BITS-1:0]   s4_addr;
   logic [1:0]             s4_key_id;
+  logic                   s4_group;
   logic [BUCKET_BITS-1:0] s4_bucket;
 
   always_ff @(posedge clk) begin
@@ -216,6 +222,7 @@
   always_ff @(posedge clk) begin
     s4_addr   <= s3_addr;
     s4_key_id <= s3_key_id;
+    s4_group  <= s3_group;
     s4_bucket <= s3_bucket;
   end
 
@@ -252,6 +259,7 @@
   logic                   s5_lookup;
   logic [ADDR_BITS-1:0]   s5_addr;
   logic [1:0]             s5_key_id;
+  logic                   s5_group;
   logic [BUCKET_BITS-1:0] s5_bucket;
 
   always_ff @(posedge clk) begin
@@ -270,6 +278,7 @@
   always_ff @(posedge clk) begin
     s5_addr   <= s4_addr;
     s5_key_id <= s4_key_id;
+    s5_group  <= s4_group;
     s5_bucket <= s4_bucket;
   end
 
@@ -335,6 +344,14 @@
     );
   end
 
+  // flag of the slot that matches the key ID, against the group bit
+  logic [WAYS-1:0] s5_flag_miss;
+
+  for (genvar w = 0; w < WAYS; w++) begin : g_flag
+    assign s5_flag_miss[w] = (s5_slot_match[w][0] && s5_entry[w][5] != s5_group) ||
+                             (s5_slot_match[w][1] && s5_entry[w][8] != s5_group);
+  end
+
   // counter words
   logic [WAYS-1:0][1:0][PN_BITS-1:0] s5_counter;
   logic [WAYS-1:0][1:0]              s5_counter_ecc;
@@ -403,6 +420,7 @@
   logic [WAYS-1:0]                   s6_tag_ecc;
   logic [WAYS-1:0]                   s6_tag_single;
   logic [WAYS-1:0][1:0]              s6_slot_match;
+  logic [WAYS-1:0]                   s6_flag_miss;
   logic [WAYS-1:0][ENTRY_BITS-1:0]   s6_entry;
   logic [WAYS-1:0][1:0][PN_BITS-1:0] s6_counter;
   logic [WAYS-1:0][1:0]              s6_counter_ecc;
@@ -414,6 +432,7 @@
     s6_tag_ecc    <= s5_tag_ecc;
     s6_tag_single <= s5_tag_single;
     s6_slot_match <= s5_slot_match;
+    s6_flag_miss  <= s5_flag_miss;
     s6_entry      <= s5_entry;
   end
 
@@ -440,12 +459,16 @@
 
   // result code
   // A slot that read no tag word (write, matrix, blocked by the sweep) gets
-  // a miss, so the code never carries stale or unknown macro data.
+  // a miss, so the code never carries stale or unknown macro data. Only a
+  // lookup is judged by the flag. A probe must still find the slot, or an
+  // insert would take the address for new and store it a second time.
   logic [2:0] s6_code;
 
   always_comb begin
     if (!s6_read)
       s6_code = DROP_MISS;
+    else if (s6_lookup && s6_found && s6_flag_miss[s6_way])
+      s6_code = DROP_FLAG_MISMATCH;
     else if (s6_found && |s6_slot_match[s6_way])
       s6_code = DROP_ACCEPT;
     else if (s6_found)
