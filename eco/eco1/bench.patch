# ---------------------------------------------------------------------------
# bench.patch : group-flag match in the model and the bench
# ---------------------------------------------------------------------------
--- a/tb/kc_ref_model.sv
+++ b/tb/kc_ref_model.sv
@@ -14,6 +14,7 @@
   localparam logic [2:0] DROP_REPLAY    = 3'd3;
   localparam logic [2:0] DROP_ECC       = 3'd4;
   localparam logic [2:0] DROP_NOT_READY = 3'd5;
+  localparam logic [2:0] DROP_FLAG_MISMATCH = 3'd6;
 
   // entry state, other slot
   localparam logic [1:0] OTHER_EMPTY = 2'd1;
@@ -272,6 +273,10 @@
       return (slot == 1) ? entry.key1 : entry.key0;
     endfunction
 
+    static function logic slot_flag(entry_t entry, int slot);
+      return (slot == 1) ? entry.flag1 : entry.flag0;
+    endfunction
+
     static function logic [10:0] make_key_addr(int bank, int bucket, int way, int slot);
       logic [10:0] result;
       result[10:9] = bank[1:0];
@@ -366,7 +371,7 @@
     // ------------------------------------------------------------------------
 
     // Outcome with the table enabled, without side effects.
-    function lookup_t predict(longint slot, logic [47:0] addr, logic [1:0] key_id, logic [47:0] pn);
+    function lookup_t predict(longint slot, logic [47:0] addr, logic [1:0] key_id, logic [47:0] pn, logic group);
       lookup_t result;
       probe_t  found;
       entry_t  entry;
@@ -417,6 +422,13 @@
       end
       result.slot = pick;
 
+      // a slot of the other flag is dropped before its counter is read
+      if (slot_flag(entry, pick) != group) begin
+        result.drop = DROP_FLAG_MISMATCH;
+        result.error_event = (result.errors_set != 0);
+        return result;
+      end
+
       // counter, with the bypass of recent writes
       counter = counters[found.bank][result.bucket][found.way][pick];
       bypass = counter_slot[found.bank][result.bucket][found.way][pick] >= slot - BYPASS_SLOTS;
--- a/tb/kc_tb.sv
+++ b/tb/kc_tb.sv
@@ -219,6 +219,7 @@
       logic [1:0]  key_id;
       logic [47:0] pn;
       logic        group;
+      bit          follow;
       int          intended;
     } slot_t;
 
@@ -239,6 +240,7 @@
     int traffic_miss   = 10;
     int traffic_no_key = 5;
     int traffic_replay = 10;
+    int traffic_flag   = 5;
 
     // addresses the bench inserted and those it must not look up now
     logic [47:0] known [$];
@@ -328,6 +330,7 @@
       request.key_id = random_below(4);
       request.pn = random48();
       request.group = random_below(2);
+      request.follow = 1;
       request.intended = -1;
       if (!model.enabled && transition_dir == 0) begin
         if (known.size() > 0 && chance(50)) request.addr = known[random_below(known.size())];
@@ -358,6 +361,10 @@
       pick = random_below(2);
       if (!kc_model::slot_live(entry.state, pick)) pick = 1 - pick;
       request.key_id = kc_model::slot_key(entry, pick);
+      if (chance(traffic_flag)) begin
+        request.follow = 0;
+        request.group = !kc_model::slot_flag(entry, pick);
+      end
       counter = model.counters[found.bank][bucket][found.way][pick];
       replay = (roll < traffic_miss + traffic_no_key + traffic_replay) || transition_dir != 0;
       if (kc_model::slot_is_new(entry.state, pick) && !promotion_allowed(found.bank, bucket, found.way, pick))
@@ -369,6 +376,21 @@
       return request;
     endfunction
 
+    // The flag of the live slot that the address and key ID find, so that the
+    // group bit agrees with it, else the fallback.
+    function automatic logic request_flag(logic [47:0] addr, logic [1:0] key_id, logic fallback);
+      probe_t found;
+      entry_t entry;
+      found = model.probe(addr);
+      if (!found.found) return fallback;
+      entry = model.tags[found.bank][found.bucket[found.bank]][found.way];
+      for (int s = 0; s < 2; s++) begin
+        if (kc_model::slot_live(entry.state, s) && kc_model::slot_key(entry, s) == key_id)
+          return kc_model::slot_flag(entry, s);
+      end
+      return fallback;
+    endfunction
+
     // drive the next pipeline slot
     function automatic void drive_slot();
       slot_t slot;
@@ -389,7 +411,7 @@
         pins.lkp_req_addr = slot.addr;
         pins.lkp_req_key_id = slot.key_id;
         pins.lkp_req_pn = slot.pn;
-        pins.lkp_req_group = slot.group;
+        pins.lkp_req_group = slot.follow ? request_flag(slot.addr, slot.key_id, slot.group) : slot.group;
         pins.lkp_req_tag = next_tag;
         drive_valid = 1;
         drive_tag = next_tag;
@@ -428,7 +450,8 @@
 
       // looked up if lkp_ready was 1 in the request's cycle
       if (drive_ready) begin
-        result = model.predict(edge_count, pins.lkp_req_addr, pins.lkp_req_key_id, pins.lkp_req_pn);
+        result = model.predict(edge_count, pins.lkp_req_addr, pins.lkp_req_key_id, pins.lkp_req_pn,
+                               pins.lkp_req_group);
         if (drive_transition < 0 && (result.counter_write || result.error_event))
           fail("bench sent a request with side effects while the table was disabled");
         model.commit(edge_count, result, $realtime);
@@ -437,8 +460,9 @@
         entry.key_addr = result.key_addr;
       end
       if (drive_intended >= 0 && int'(entry.drop) != drive_intended)
-        fail($sformatf("bench scenario: request for %h key %0d pn %h predicted drop %0d, meant %0d",
-                       pins.lkp_req_addr, pins.lkp_req_key_id, pins.lkp_req_pn, entry.drop, drive_intended));
+        fail($sformatf("bench scenario: request for %h key %0d pn %h group %0d predicted drop %0d, meant %0d",
+                       pins.lkp_req_addr, pins.lkp_req_key_id, pins.lkp_req_pn, pins.lkp_req_group, entry.drop,
+                       drive_intended));
       expected.push_back(entry);
     endfunction
 
@@ -824,6 +848,7 @@
       slot.key_id = key_id;
       slot.pn = pn;
       slot.group = random_below(2);
+      slot.follow = 1;
       slot.intended = intended;
       return slot;
     endfunction
@@ -2434,6 +2459,193 @@
     endtask
 
     // ==========================================================================
+    // Test: flag of the matching slot against the group bit
+    // ==========================================================================
+
+    // a lookup with its group bit set by the test, not taken from the slot
+    function automatic slot_t group_slot(logic [47:0] addr, logic [1:0] key_id, logic [47:0] pn, logic group,
+                                         int intended = -1);
+      slot_t slot;
+      slot = request_slot(addr, key_id, pn, intended);
+      slot.follow = 0;
+      slot.group = group;
+      return slot;
+    endfunction
+
+    function automatic logic flag_of(logic [47:0] addr, logic [1:0] key_id);
+      return kc_model::slot_flag(entry_of(addr), slot_of(addr, key_id));
+    endfunction
+
+    // Frames of the other flag on every live slot, with a packet number that
+    // would be accepted. The entry and both counters must stay as they were.
+    task automatic mismatch_frames(input logic [47:0] addr);
+      entry_t      entry;
+      logic [1:0]  key_id;
+      logic [47:0] counter;
+      entry = entry_of(addr);
+      @(posedge clk);
+      for (int s = 0; s < 2; s++) begin
+        if (!kc_model::slot_live(entry.state, s)) continue;
+        key_id = kc_model::slot_key(entry, s);
+        counter = slot_counter(addr, s);
+        directed.push_back(group_slot(addr, key_id, counter + 5, !kc_model::slot_flag(entry, s), DROP_FLAG_MISMATCH));
+        directed.push_back(group_slot(addr, key_id, counter + 9, !kc_model::slot_flag(entry, s), DROP_FLAG_MISMATCH));
+        directed.push_back(group_slot(addr, key_id, counter, kc_model::slot_flag(entry, s), DROP_REPLAY));
+      end
+      sweep_wait();
+    endtask
+
+    task automatic test_flag();
+      int          tuple [4];
+      logic [47:0] entries [8];
+      logic [47:0] counter [8];
+      logic [47:0] addr;
+      logic [47:0] value;
+      logic [47:0] first;
+      logic [47:0] second;
+      logic [1:0]  key_id;
+      logic        flag;
+      entry_t      entry;
+      slot_t       middle [$];
+      slot_t       behind [$];
+
+      start_up();
+      traffic_rate = 60;
+      populate(8);
+
+      // Both ways of every bank, both slots live with opposite flags. In odd
+      // entries the current slot is rewritten as a group key, which the
+      // probe must find although its flag differs from the command's.
+      traffic_rate = 0;
+      foreach (counter[k]) counter[k] = 48'd1000 * (k + 1);
+      fill_tuple(tuple, entries, counter);
+      foreach (entries[k]) begin
+        if (k % 2) begin
+          insert(entries[k], 2'(k), 1, counter[k], ST_OK);
+          if (model.key_addr_reg != kc_model::make_key_addr(k % 4, tuple[k % 4], k / 4, 0))
+            fail("bench scenario: rekey of the current slot with the other flag not found");
+        end
+        insert(entries[k], 2'(k + 1), !(k % 2), counter[k] + 48'd500, ST_OK);
+        if (model.key_addr_reg[0] != 1'b1) fail("bench scenario: rekey not in slot 1");
+      end
+
+      // Pairwise frames on group slots and the reverse, in both slots. The
+      // counters are unchanged, so a frame of the right flag is accepted at
+      // the same packet number, and the new slot is not promoted, so a rekey
+      // with a third key ID replaces it.
+      traffic_rate = 50;
+      foreach (entries[k]) mismatch_frames(entries[k]);
+      drain();
+      foreach (entries[k]) begin
+        key_id = 2'(k);
+        lookup(entries[k], key_id, slot_counter(entries[k], 0) + 5, DROP_ACCEPT);
+        insert(entries[k], 2'(k + 2), k % 2, counter[k] + 48'd700, ST_OK);
+        if (model.key_addr_reg[0] != 1'b1) fail("bench scenario: third key not in the new slot");
+        mismatch_frames(entries[k]);
+        lookup(entries[k], 2'(k + 2), counter[k] + 48'd705, DROP_ACCEPT);
+      end
+      drain();
+      foreach (entries[k]) expect_entry(entries[k], 3'b111, k % 4, (k + 2) % 4);
+
+      // Frames of both flags on one client at full rate: the other slot is
+      // unaffected, and a frame of the wrong flag right behind an accepted
+      // one neither writes the counter nor enters the update table.
+      addr = fresh_address();
+      reserve(addr);
+      insert(addr, 0, 0, 48'd100);
+      insert(addr, 1, 1, 48'd200);
+      accept_frame(addr, 1);
+      drain();
+      traffic_rate = 100;
+      for (int spacing = 1; spacing <= 9; spacing++) begin
+        first = slot_counter(addr, 0);
+        second = slot_counter(addr, 1);
+        @(posedge clk);
+        directed.push_back(group_slot(addr, 0, first + 1, 0, DROP_ACCEPT));
+        for (int i = 1; i < spacing; i++) directed.push_back(filler_slot(chance(30)));
+        directed.push_back(group_slot(addr, 0, first + 50, 1, DROP_FLAG_MISMATCH));
+        directed.push_back(group_slot(addr, 1, second + 1, 1, DROP_ACCEPT));
+        for (int i = 1; i < spacing; i++) directed.push_back(filler_slot(chance(30)));
+        directed.push_back(group_slot(addr, 0, first + 2, 0, DROP_ACCEPT));
+        directed.push_back(group_slot(addr, 1, second + 50, 0, DROP_FLAG_MISMATCH));
+        directed.push_back(group_slot(addr, 1, second + 2, 1, DROP_ACCEPT));
+        directed.push_back(group_slot(addr, 0, first + 2, 0, DROP_REPLAY));
+        sweep_wait();
+      end
+
+      // A rekey to a new key of the other flag, with frames of both keys and
+      // both flags before and after the tag write.
+      addr = fresh_address();
+      reserve(addr);
+      traffic_rate = 60;
+      insert(addr, 2, 0, 48'd1000);
+      middle.delete();
+      behind.delete();
+      for (int i = 0; i < 4; i++) begin
+        middle.push_back(group_slot(addr, 2, 48'd1001 + i, 0, DROP_ACCEPT));
+        middle.push_back(group_slot(addr, 2, 48'd4000, 1, DROP_FLAG_MISMATCH));
+        middle.push_back(group_slot(addr, 3, 48'd2001, 1, DROP_NO_KEY));
+      end
+      behind.push_back(group_slot(addr, 3, 48'd2001, 0, DROP_FLAG_MISMATCH));
+      behind.push_back(group_slot(addr, 3, 48'd2001, 1, DROP_ACCEPT));
+      behind.push_back(group_slot(addr, 2, 48'd1010, 1, DROP_FLAG_MISMATCH));
+      behind.push_back(group_slot(addr, 2, 48'd1010, 0, DROP_ACCEPT));
+      behind.push_back(group_slot(addr, 3, 48'd2001, 1, DROP_REPLAY));
+      behind.push_back(group_slot(addr, 3, 48'd3000, 0, DROP_FLAG_MISMATCH));
+      behind.push_back(group_slot(addr, 3, 48'd2002, 1, DROP_ACCEPT));
+      tight_command(CMD_INSERT, addr, 3, 1, 48'd2000, 16, middle, behind);
+      drain();
+      expect_entry(addr, 3'b111, 2, 3);
+
+      // Rekeys of one key ID that change its flag, with a frame of the old
+      // flag 1 to 8 slots behind the counter write and one of the new flag
+      // behind it.
+      for (int distance = 1; distance <= 8; distance++) begin
+        value = 48'd10000 * distance;
+        flag = distance % 2;
+        middle.delete();
+        behind.delete();
+        for (int i = 1; i < distance; i++) behind.push_back(filler_slot(chance(40)));
+        behind.push_back(group_slot(addr, 2, value + 100, !flag, DROP_FLAG_MISMATCH));
+        behind.push_back(group_slot(addr, 2, value + 1, flag, DROP_ACCEPT));
+        behind.push_back(group_slot(addr, 2, value + 1, flag, DROP_REPLAY));
+        tight_command(CMD_INSERT, addr, 2, flag, value, 20, middle, behind);
+        if (flag_of(addr, 2) != flag) fail("bench scenario: flag not rewritten");
+      end
+
+      // A single-bit error on either flag is corrected before the compare. A
+      // double-bit error that takes a flag makes the word uncorrectable.
+      traffic_rate = 0;
+      command(CMD_CLEAR_ERRORS);
+      foreach (entries[k]) begin
+        for (int s = 0; s < 2; s++) begin
+          kc_fault_pkg::tag_fault[entries[k]] = 64'd1 << (s ? 56 : 53);
+          mismatch_frames(entries[k]);
+          kc_fault_pkg::tag_fault.delete(entries[k]);
+        end
+      end
+      settle();
+      read_check(REG_ERRORS);
+      command(CMD_CLEAR_ERRORS);
+      foreach (entries[k]) begin
+        entry = entry_of(entries[k]);
+        kc_fault_pkg::tag_fault[entries[k]] = (64'd1 << 53) | (64'd1 << 56);
+        lookup(entries[k], entry.key0, slot_counter(entries[k], 0) + 1, DROP_ECC);
+        kc_fault_pkg::tag_fault.delete(entries[k]);
+      end
+      settle();
+      read_check(REG_ERRORS);
+      command(CMD_CLEAR_ERRORS);
+
+      // the workload's mix, with a tenth of the frames on a slot of the other flag
+      traffic_flag = 10;
+      traffic_rate = 90;
+      repeat (1500) @(posedge clk);
+      settle();
+      read_check(REG_ERRORS);
+    endtask
+
+    // ==========================================================================
     // Test: ring registers, refusals and command status
     // ==========================================================================
 
@@ -2605,6 +2817,7 @@
       wait_core_ready();
 
       case (test_name)
+        "flag":            test_flag();
         "workload":        test_workload();
         "resets_core":     test_resets_core();
         "resets_ring":     test_resets_ring();
