--- a/tb/kc_ref_model.sv
+++ b/tb/kc_ref_model.sv
@@ -35,6 +35,7 @@
   localparam logic [7:0] REG_KEY_ADDR = 8'h09;
   localparam logic [7:0] REG_ERRORS   = 8'h0A;
   localparam logic [7:0] REG_NODE     = 8'h0B;
+  localparam logic [7:0] REG_MULTI_HIT = 8'h0C;
   localparam logic [15:0] ID_VALUE    = 16'h4B43;
 
   // commands
@@ -72,6 +73,9 @@
   // a counter write this many slots back or fewer is still bypassed
   localparam int BYPASS_SLOTS = 7;
 
+  // A multiple hit this close to a MULTI_HIT write may meet either mask.
+  localparam real MASK_RACE_NS = 40.0;
+
   // ==========================================================================
   // Types
   // ==========================================================================
@@ -99,6 +103,7 @@
     int          way;
     int          slot;
     logic [47:0] pn;
+    bit          multi_hit;
   } lookup_t;
 
   typedef struct {
@@ -110,6 +115,7 @@
     bit          way_ecc [4][2];
     bit          any_ecc;
     bit          corrected;
+    int          hits;
   } probe_t;
 
   typedef struct {
@@ -162,6 +168,13 @@
     logic [2:0]  errors_set;
     real         errors_change_ns;
 
+    // multiple-hit flag in the core, its mask on the ring side
+    bit          multi_hit;
+    bit          multi_hit_unknown;
+    real         multi_hit_change_ns;
+    bit          multi_hit_mask;
+    real         multi_hit_mask_ns;
+
     // ring node
     bit          enumerated;
     logic [5:0]  node;
@@ -205,6 +218,10 @@
       enable_change_ns = 0.0;
       errors_set = '0;
       errors_change_ns = 0.0;
+      multi_hit = 0;
+      multi_hit_unknown = 0;
+      multi_hit_change_ns = 0.0;
+      multi_hit_mask_ns = -1.0e9;
       core_in_reset = 1;
       reset_change_ns = 0.0;
       ring_reset_state();
@@ -319,17 +336,23 @@
     // Probe: the four buckets of an address
     // ------------------------------------------------------------------------
 
+    // A copy of the address in a second bank is counted in hits, and the
+    // lowest bank is used, as by the lookup/replay unit. Two ways of one bank
+    // holding the address are not modelled.
     function probe_t probe(logic [47:0] addr);
       probe_t result;
       entry_t entry;
       int     bits;
+      bit     in_bank;
       result.found = 0;
       result.bank = 0;
       result.way = 0;
       result.any_ecc = 0;
       result.corrected = 0;
+      result.hits = 0;
       for (int b = 0; b < 4; b++) begin
         result.bucket[b] = int'(bucket_of(b, addr));
+        in_bank = 0;
         for (int w = 0; w < 2; w++) begin
           entry = tags[b][result.bucket[b]][w];
           bits = tag_fault_bits(entry.addr);
@@ -338,16 +361,35 @@
           if (bits >= 2) result.any_ecc = 1;
           if (bits == 1) result.corrected = 1;
           if (result.way_valid[b][w] && entry.addr == addr) begin
-            if (result.found) internal_error = 1;
-            result.found = 1;
-            result.bank = b;
-            result.way = w;
+            if (in_bank) internal_error = 1;
+            in_bank = 1;
+            if (!result.found) begin
+              result.found = 1;
+              result.bank = b;
+              result.way = w;
+            end
           end
         end
+        if (in_bank) result.hits++;
       end
       return result;
     endfunction
 
+    // Copies in several banks give the result of the lowest only while they
+    // hold the same slots.
+    function void check_copies(probe_t found, logic [47:0] addr);
+      entry_t first;
+      entry_t other;
+      if (found.hits < 2) return;
+      first = tags[found.bank][found.bucket[found.bank]][found.way];
+      for (int b = found.bank + 1; b < 4; b++) begin
+        for (int w = 0; w < 2; w++) begin
+          other = tags[b][found.bucket[b]][w];
+          if (found.way_valid[b][w] && other.addr == addr && other != first) internal_error = 1;
+        end
+      end
+    endfunction
+
     function bit contains(logic [47:0] addr);
       probe_t found;
       found = probe(addr);
@@ -376,6 +418,8 @@
       bit      bypass;
 
       found = probe(addr);
+      result.multi_hit = (found.hits > 1);
+      check_copies(found, addr);
       result.drop = DROP_MISS;
       result.error_event = 0;
       result.hit = 0;
@@ -459,6 +503,28 @@
       if ((errors_set | result.errors_set) != errors_set)
         errors_change_ns = now_ns;
       errors_set |= result.errors_set;
+      if (result.multi_hit) note_multi_hit(now_ns);
+    endfunction
+
+    // ------------------------------------------------------------------------
+    // Multiple-hit flag
+    // ------------------------------------------------------------------------
+
+    function void note_multi_hit(real now_ns);
+      if (now_ns - multi_hit_mask_ns < MASK_RACE_NS && multi_hit_mask_ns - now_ns < MASK_RACE_NS) begin
+        multi_hit_unknown = 1;
+      end
+      else if (!multi_hit_mask) begin
+        if (!multi_hit) multi_hit_change_ns = now_ns;
+        multi_hit = 1;
+        multi_hit_unknown = 0;
+      end
+    endfunction
+
+    function void clear_multi_hit(real now_ns);
+      multi_hit = 0;
+      multi_hit_unknown = 0;
+      multi_hit_change_ns = now_ns;
     endfunction
 
     // ------------------------------------------------------------------------
@@ -475,6 +541,8 @@
       if (pending && !pending_done) return;
       while (promotions.size() > 0) begin
         request = promotions.pop_front();
+        // the engine's probe for a promotion is not timed here
+        if (probe(request.addr).hits > 1) multi_hit_unknown = 1;
         entry = tags[request.bank][request.bucket][request.way];
         if (state_valid(entry.state) && entry.addr == request.addr &&
             slot_is_new(entry.state, request.slot) && slot_key(entry, request.slot) == request.key_id) begin
@@ -632,6 +700,7 @@
         CMD_CLEAR_ERRORS: begin
           errors_set = '0;
           errors_change_ns = now_ns;
+          clear_multi_hit(now_ns);
         end
 
         default: begin
@@ -662,6 +731,7 @@
       more = {found.corrected, 1'b0, found.any_ecc};
       if ((errors_set | more) != errors_set) errors_change_ns = now_ns;
       errors_set |= more;
+      if (found.hits > 1) note_multi_hit(now_ns);
     endfunction
 
     // ------------------------------------------------------------------------
@@ -682,6 +752,7 @@
       enabled = 0;
       errors_set = '0;
       errors_change_ns = now_ns;
+      clear_multi_hit(now_ns);
       core_in_reset = 1;
       reset_change_ns = now_ns;
       if (pending && pending_cmd[3:0] == CMD_MATRIX && pending_cmd[11:9] < 7)
@@ -714,6 +785,7 @@
       busy = 0;
       key_addr_reg = '0;
       key_addr_known = 1;
+      multi_hit_mask = 0;
     endfunction
 
     // Ring reset: a command the core has taken is held until the ring side
@@ -739,6 +811,7 @@
 
     function void reg_write(logic [7:0] offset, logic [15:0] value);
       if (offset >= REG_ARG_ADDR && offset < REG_CMD) args[offset - 1] = value;
+      if (offset == REG_MULTI_HIT) multi_hit_mask = value[1];
     endfunction
 
     // CMD write: tells whether it is taken
@@ -908,6 +981,10 @@
           if (now_ns - errors_change_ns < SETTLE_NS) mask[2:0] = 3'b000;
         end
         REG_NODE:     value = {enumerated, 9'd0, node};
+        REG_MULTI_HIT: begin
+          value = {14'd0, multi_hit_mask, multi_hit};
+          if (multi_hit_unknown || now_ns - multi_hit_change_ns < SETTLE_NS) mask[0] = 1'b0;
+        end
         default:      value = '0;
       endcase
     endfunction
--- a/tb/kc_tb.sv
+++ b/tb/kc_tb.sv
@@ -615,6 +615,7 @@
       if (got != 2 || got_header !== header || got_data !== value)
         fail($sformatf("WRITE frame %h %h came back as %h %h", header, value, got_header, got_data));
       if (model.enumerated && offset != REG_CMD) model.reg_write(offset, value);
+      if (model.enumerated && offset == REG_MULTI_HIT) model.multi_hit_mask_ns = $realtime;
     endtask
 
     task automatic enumerate(input logic [5:0] address);
@@ -1327,6 +1328,7 @@
       while (cycle < window_end - 200) begin
         read_check(REG_ID);
         read_check(REG_ERRORS);
+        read_check(REG_MULTI_HIT);
         ring_idle(20);
       end
       if (!model.pending) fail("an insert finished without an idle slot");
@@ -1351,6 +1353,10 @@
       drain();
       settle();
       read_check(REG_ERRORS);
+
+      // single hits alone never set the multiple-hit flag
+      read_check(REG_MULTI_HIT);
+      if (model.multi_hit || model.multi_hit_unknown) fail("bench scenario: multiple hit in the workload");
     endtask
 
     // ==========================================================================
@@ -2586,6 +2592,326 @@
       read_status(status);
     endtask
 
+
+    // ==========================================================================
+    // Test: multiple-hit flag, its mask and its clear
+    // ==========================================================================
+
+    // A lookup of the copies with the slot flag that both hold. Its drop
+    // reason is the model's, so the scenario check is left out.
+    task automatic copy_lookup(input logic [47:0] addr, input logic [1:0] key_id, inout logic [47:0] pn);
+      slot_t slot;
+      @(posedge clk);
+      slot = request_slot(addr, key_id, pn);
+      slot.group = 1'b0;
+      directed.push_back(slot);
+      while (directed.size() > 0) @(posedge clk);
+      repeat (LATENCY + 2) @(posedge clk);
+      pn = pn + 1;
+    endtask
+
+    // The address is written twice, in banks low and high. Fillers in the
+    // banks below high send the first copy there, and the one in bank low is
+    // deleted again. The first copy is then made unreadable by a double-bit
+    // fault while the same key is inserted again, which goes to bank low. A
+    // lookup meanwhile finds one copy and an uncorrectable word, which is no
+    // multiple hit. The fault is taken away, and both copies hold the same
+    // key ID and flag.
+    task automatic make_copies(output logic [47:0] addr, input logic [1:0] key_id, input int low, input int high);
+      int          tuple [4];
+      logic [47:0] filler [4];
+      logic [47:0] pn;
+      empty_buckets(tuple);
+      for (int b = 0; b < high; b++) begin
+        filler[b] = address_in(tuple);
+        reserve(filler[b]);
+        insert(filler[b], key_id, 1'b0, 48'd50, ST_OK);
+      end
+      addr = address_in(tuple);
+      reserve(addr);
+      insert(addr, key_id, 1'b0, 48'd100, ST_OK);
+      if (model.key_addr_reg[10:9] != 2'(high)) fail("bench scenario: first copy not in its bank");
+      delete_entry(filler[low], ST_OK);
+      kc_fault_pkg::tag_fault[addr] = 64'd3 << random_below(TAG_POSITIONS - 1);
+      insert(addr, key_id, 1'b0, 48'd200, ST_OK);
+      if (model.key_addr_reg[10:9] != 2'(low)) fail("bench scenario: second copy not in its bank");
+      pn = 48'd201;
+      copy_lookup(addr, key_id, pn);
+      settle();
+      read_check(REG_MULTI_HIT);
+      kc_fault_pkg::tag_fault.delete(addr);
+      command(CMD_CLEAR_ERRORS);
+      if (model.probe(addr).hits != 2) fail("bench scenario: no two copies");
+    endtask
+
+    // MULTI_HIT read in the first ring cycle after the core reset ends. The
+    // header goes out during the reset, and the data word is taken at the
+    // first ring_clk edge after rst_n rises.
+    task automatic read_at_core_release(input real release_ns, output logic [15:0] value);
+      logic [15:0] header;
+      header = {FRAME_READ, model.node, REG_MULTI_HIT};
+      ring_drive(1'b1, header);
+      @(negedge ring_clk);
+      while ($realtime + RING_PERIOD_NS / 2.0 < release_ns) begin
+        pins.ring_in_valid = 1'b0;
+        -> ring_word_change;
+        @(negedge ring_clk);
+      end
+      pins.ring_in_valid = 1'b1;
+      pins.ring_in_data = random16();
+      -> ring_word_change;
+      ring_drive(1'b0, random16());
+      repeat (3) @(posedge ring_clk);
+      if (ring_rx.size() != 2 || ring_rx[0] !== {FRAME_READ_REPLY, model.node, REG_MULTI_HIT})
+        fail("READ of MULTI_HIT across the end of the core reset came back wrong");
+      value = ring_rx[1];
+      ring_rx.delete();
+    endtask
+
+    // A lookup with a tag error and a lookup of the copies three cycles later
+    // set the error bit and the flag at the same edge, because the flag is
+    // set at the edge after the bank results and the error bits three edges
+    // later. A CLEAR_ERRORS is written while the pair is sent at offsets that
+    // span the clear, so both bits must read alike at every offset.
+    task automatic clear_race(input logic [47:0] copy, input logic [1:0] key_id, inout logic [47:0] pn,
+                              input logic [47:0] damaged);
+      localparam int STEPS = 24;
+      logic [15:0] word;
+      logic [15:0] errors;
+      logic [15:0] flag;
+      real         header_time;
+      int          set_count;
+      int          answer;
+      slot_t       slot;
+
+      set_count = 0;
+      for (int step = 0; step < STEPS; step++) begin
+        lookup(damaged, random_below(4), random48(), DROP_ECC);
+        copy_lookup(copy, key_id, pn);
+        settle();
+
+        word = command_word(CMD_CLEAR_ERRORS, 0, 0, 0, 0);
+        sequence_tag = sequence_tag + 1;
+        fork
+          begin
+            ring_drive(1'b1, {FRAME_WRITE, model.node, REG_CMD});
+            ring_drive(1'b1, word);
+            ring_drive(1'b0, random16());
+          end
+          begin
+            @(negedge ring_clk);
+            header_time = $realtime;
+            wait_until(header_time + step * period_ns * 0.8 + period_ns * random_below(100) / 100.0);
+            directed.push_back(request_slot(damaged, random_below(4), random48(), DROP_ECC));
+            directed.push_back(filler_slot(1'b1));
+            directed.push_back(filler_slot(1'b1));
+            slot = request_slot(copy, key_id, pn);
+            slot.group = 1'b0;
+            directed.push_back(slot);
+            pn = pn + 1;
+          end
+        join
+        answer = model.cmd_write(word);
+        if (answer != WRITE_ACCEPTED) fail("CLEAR_ERRORS refused");
+        while (directed.size() > 0) @(posedge clk);
+        repeat (LATENCY + 2) @(posedge clk);
+        repeat (3) @(posedge ring_clk);
+        ring_rx.delete();
+        wait_status(1000);
+        settle();
+
+        ring_read(REG_ERRORS, errors);
+        ring_read(REG_MULTI_HIT, flag);
+        if (errors[0] !== flag[0])
+          fail($sformatf("clear at offset %0d: tag error bit %b and multiple-hit flag %b", step, errors[0], flag[0]));
+        model.errors_set[0] = errors[0];
+        model.multi_hit = flag[0];
+        model.multi_hit_unknown = 0;
+        set_count += int'(flag[0]);
+      end
+      $display("clear against a multiple hit: flag kept %0d of %0d times", set_count, STEPS);
+      if (set_count == 0 || set_count == STEPS) fail("bench scenario: the offsets did not span the clear");
+    endtask
+
+    task automatic test_multi_hit();
+      logic [47:0] copy;
+      logic [47:0] damaged;
+      logic [47:0] pn;
+      logic [1:0]  key_id;
+      logic [15:0] value;
+      logic [5:0]  address;
+      logic [15:0] data;
+      probe_t      found;
+      probe_t      near;
+      real         release_ns;
+
+      start_up();
+      traffic_rate = 60;
+      populate(12);
+      traffic_rate = 0;
+      drain();
+      read_check(REG_MULTI_HIT);
+
+      // every pair of banks, each copy removed by a delete
+      key_id = random_below(4);
+      for (int high = 1; high < 4; high++) begin
+        for (int low = 0; low < high; low++) begin
+          make_copies(copy, key_id, low, high);
+          pn = 48'd500;
+          copy_lookup(copy, key_id, pn);
+          settle();
+          read_check(REG_MULTI_HIT);
+          if (!model.multi_hit) fail("bench scenario: flag not set");
+          command(CMD_CLEAR_ERRORS);
+          delete_entry(copy, ST_OK);
+          delete_entry(copy, ST_OK);
+          command(CMD_CLEAR_ERRORS);
+          settle();
+          read_check(REG_MULTI_HIT);
+        end
+      end
+
+      // single hits leave the flag clear, one lookup of the copies sets it
+      make_copies(copy, key_id, 0, 1 + random_below(3));
+      pn = 48'd1000;
+      foreach (known[i]) begin
+        if (model.contains(known[i]) && known[i] != copy) lookup(known[i], random_below(4), random48());
+      end
+      settle();
+      read_check(REG_MULTI_HIT);
+      copy_lookup(copy, key_id, pn);
+      settle();
+      read_check(REG_MULTI_HIT);
+      if (!model.multi_hit) fail("bench scenario: flag not set");
+
+      // The mask keeps a set flag and stops new hits. Bit 0 is read only.
+      ring_write(REG_MULTI_HIT, 16'hFFFF);
+      settle();
+      read_check(REG_MULTI_HIT);
+      command(CMD_CLEAR_ERRORS);
+      settle();
+      read_check(REG_MULTI_HIT);
+      copy_lookup(copy, key_id, pn);
+      settle();
+      read_check(REG_MULTI_HIT);
+      if (model.multi_hit) fail("bench scenario: masked hit counted");
+      ring_write(REG_MULTI_HIT, 16'h0001);
+      settle();
+      read_check(REG_MULTI_HIT);
+
+      // the probe of an insert sees both copies too, and rekeys the lower one
+      insert(copy, key_id, 1'b0, pn, ST_OK);
+      if (model.key_addr_reg[10:9] != 2'd0) fail("bench scenario: rekey not in bank 0");
+      pn = pn + 1;
+      settle();
+      read_check(REG_MULTI_HIT);
+      if (!model.multi_hit) fail("bench scenario: probe did not set the flag");
+
+      // clear against a new set
+      damaged = '0;
+      foreach (known[i]) begin
+        found = model.probe(known[i]);
+        near = model.probe(copy);
+        if (damaged == '0 && found.found && known[i] != copy && found.hits == 1 &&
+            found.bucket[found.bank] != near.bucket[found.bank])
+          damaged = known[i];
+      end
+      if (damaged == '0) fail("bench scenario: no entry to damage");
+      kc_fault_pkg::tag_fault[damaged] = 64'd3 << random_below(TAG_POSITIONS - 1);
+      clear_race(copy, key_id, pn, damaged);
+      kc_fault_pkg::tag_fault.delete(damaged);
+      command(CMD_CLEAR_ERRORS);
+
+      // Core reset alone in mid-traffic: the flag is cleared and the mask
+      // kept, as read in the first ring cycle after the reset.
+      copy_lookup(copy, key_id, pn);
+      ring_write(REG_MULTI_HIT, 16'h0002);
+      settle();
+      read_check(REG_MULTI_HIT);
+      traffic_rate = 100;
+      repeat (100) @(posedge clk);
+      fork
+        core_reset_pulse(core_reset_length(), OUTCOME_CORE_RESET);
+        begin
+          wait (pins.rst_n === 1'b0);
+          release_ns = off_edges($realtime + core_reset_length() + 0.002);
+          read_at_core_release(release_ns, value);
+        end
+      join
+      if (value !== 16'h0002) fail($sformatf("MULTI_HIT reads %h in the first ring cycle after the core reset", value));
+      wait_core_ready();
+      report_accept_window();
+      read_check(REG_MULTI_HIT);
+      traffic_rate = 30;
+      load_matrices();
+      command(CMD_ENABLE);
+      traffic_rate = 0;
+      make_copies(copy, key_id, 0, 1 + random_below(3));
+      pn = 48'd3000;
+      copy_lookup(copy, key_id, pn);
+      settle();
+      read_check(REG_MULTI_HIT);
+      if (model.multi_hit) fail("bench scenario: masked hit counted after the core reset");
+
+      // Ring reset alone in mid-traffic: the mask is cleared and the flag
+      // kept, as read right after the first ENUM.
+      ring_write(REG_MULTI_HIT, 16'h0000);
+      copy_lookup(copy, key_id, pn);
+      ring_write(REG_MULTI_HIT, 16'h0002);
+      settle();
+      read_check(REG_MULTI_HIT);
+      traffic_rate = 90;
+      repeat (50) @(posedge clk);
+      ring_reset_pulse(RING_RESET_NS, 1'b0);
+      address = random_below(64);
+      data = random16();
+      ring_drive(1'b1, {FRAME_ENUM, 6'(random_below(64)), 8'h5A});
+      ring_drive(1'b1, random16());
+      ring_drive(1'b1, {FRAME_ENUM, address, 8'h0C});
+      ring_drive(1'b1, data);
+      ring_drive(1'b1, {FRAME_READ, address, REG_MULTI_HIT});
+      ring_drive(1'b1, random16());
+      ring_drive(1'b0, random16());
+      repeat (3) @(posedge ring_clk);
+      if (ring_rx.size() != 4 || ring_rx[0] !== {FRAME_ENUM, address + 6'd1, 8'h0C} ||
+          ring_rx[2] !== {FRAME_READ_REPLY, address, REG_MULTI_HIT})
+        fail("ENUM and READ after the ring reset came back wrong");
+      if (ring_rx[3] !== 16'h0001)
+        fail($sformatf("MULTI_HIT reads %h right after the ring reset", ring_rx[3]));
+      ring_rx.delete();
+      model.enumerate(address);
+      traffic_rate = 0;
+      settle();
+      read_check(REG_MULTI_HIT);
+      read_status(value);
+      command(CMD_CLEAR_ERRORS);
+      settle();
+      read_check(REG_MULTI_HIT);
+      copy_lookup(copy, key_id, pn);
+      settle();
+      read_check(REG_MULTI_HIT);
+      if (!model.multi_hit) fail("bench scenario: flag not set after the ring reset");
+
+      // The first delete finds both copies and takes the lower one. The one
+      // left is a single hit.
+      command(CMD_CLEAR_ERRORS);
+      delete_entry(copy, ST_OK);
+      settle();
+      read_check(REG_MULTI_HIT);
+      command(CMD_CLEAR_ERRORS);
+      copy_lookup(copy, key_id, pn);
+      settle();
+      read_check(REG_MULTI_HIT);
+      if (model.multi_hit) fail("bench scenario: single copy counted");
+      delete_entry(copy, ST_OK);
+      lookup(copy, key_id, pn, DROP_MISS);
+      traffic_rate = 70;
+      repeat (300) @(posedge clk);
+      settle();
+      read_check(REG_MULTI_HIT);
+      read_check(REG_ERRORS);
+    endtask
+
     // ==========================================================================
     // Run
     // ==========================================================================
@@ -2615,6 +2941,7 @@
         "matrix":          test_matrix();
         "ecc":             test_ecc();
         "ring":            test_ring();
+        "multi_hit":       test_multi_hit();
         default:      fail({"unknown test ", test_name});
       endcase
 
