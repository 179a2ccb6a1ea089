// ---------------------------------------------------------------------------
// kc_tb.sv : self-checking testbench of the key cache slice
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

// bench image of the slice's inputs, and its outputs
interface kc_tb_pins;
  logic        rst_n         = 1'b1;
  logic        ring_rst_n    = 1'b1;
  logic        test_mode     = 1'b0;

  logic        lkp_req_valid  = 1'b0;
  logic [47:0] lkp_req_addr   = '0;
  logic [1:0]  lkp_req_key_id = '0;
  logic [47:0] lkp_req_pn     = '0;
  logic        lkp_req_group  = 1'b0;
  logic [15:0] lkp_req_tag    = '0;

  logic        lkp_rsp_valid;
  logic        lkp_rsp_hit;
  logic [2:0]  lkp_rsp_drop;
  logic [10:0] lkp_rsp_key_addr;
  logic [15:0] lkp_rsp_tag;
  logic        lkp_ready;

  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data  = '0;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;

endinterface

module kc_tb;

  import kc_ref_model::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real    RING_PERIOD_NS    = 4.0;
  localparam int     LATENCY           = 12;
  localparam int     CORE_RESET_CYCLES = 20;
  localparam real    CORE_RESET_NS     = 16.0;
  localparam real    RING_RESET_NS     = 12.0;

  // P and Q are the first clk and ring_clk edges after rst_n and ring_rst_n
  // rise. The first request accepted is sampled at P+3 and the first ring
  // word is taken at Q+2. With test_mode at 1 the reset synchronisers are
  // bypassed, and both come two edges earlier.
  localparam int     FIRST_ACCEPTED    = 3;
  localparam int     FIRST_RING_WORD   = 2;
  localparam int     SYNC_STAGES       = 2;
  localparam int     SCAN_CHAINS       = 27;
  localparam int     PROMOTION_DEPTH   = 4;
  localparam longint WATCHDOG_CYCLES   = 150000;

  // Key IDs of slots 0 and 1 in the seven steps of the error sweep. Each step
  // rekeys the slot that is not current and promotes it, so that every slot
  // holds every key ID once.
  localparam int SWEEP_STEPS = 7;
  localparam int SWEEP_KEYS [SWEEP_STEPS][2] = '{'{0, 1}, '{2, 1}, '{2, 3}, '{1, 3}, '{1, 0}, '{3, 0}, '{3, 2}};

  // single-bit positions of a tag word and of a counter word's code
  localparam int TAG_POSITIONS     = 64;
  localparam int COUNTER_POSITIONS = 55;

  // kinds of directed pipeline slots
  localparam int SLOT_FILL    = 0;
  localparam int SLOT_IDLE    = 1;
  localparam int SLOT_EXECUTE = 2;
  localparam int SLOT_REQUEST = 3;

  real   period_ns       = 0.8333;
  real   clk_first_rise  = 0.0;
  real   ring_first_rise = 0.0;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                   clk            = 1'b0;
  logic                   ring_clk       = 1'b0;
  logic                   rst_n          = 1'b1;
  logic                   ring_rst_n     = 1'b1;
  logic                   lkp_req_valid  = 1'b0;
  logic [47:0]            lkp_req_addr   = '0;
  logic [1:0]             lkp_req_key_id = '0;
  logic [47:0]            lkp_req_pn     = '0;
  logic                   lkp_req_group  = 1'b0;
  logic [15:0]            lkp_req_tag    = '0;
  logic                   ring_in_valid  = 1'b0;
  logic [15:0]            ring_in_data   = '0;
  logic                   scan_en        = 1'b0;
  logic                   test_mode      = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in        = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // raised by the bench after it changes its image of an input
  event core_reset_change;
  event ring_reset_change;
  event mode_change;
  event ring_word_change;

  kc_tb_pins pins ();

  kc_slice dut (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .lkp_req_valid    (lkp_req_valid),
    .lkp_req_addr     (lkp_req_addr),
    .lkp_req_key_id   (lkp_req_key_id),
    .lkp_req_pn       (lkp_req_pn),
    .lkp_req_group    (lkp_req_group),
    .lkp_req_tag      (lkp_req_tag),
    .lkp_rsp_valid    (pins.lkp_rsp_valid),
    .lkp_rsp_hit      (pins.lkp_rsp_hit),
    .lkp_rsp_drop     (pins.lkp_rsp_drop),
    .lkp_rsp_key_addr (pins.lkp_rsp_key_addr),
    .lkp_rsp_tag      (pins.lkp_rsp_tag),
    .lkp_ready        (pins.lkp_ready),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (pins.ring_out_valid),
    .ring_out_data    (pins.ring_out_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Bench
  // ==========================================================================

  // The bench lives in a class so that its timed tasks are not copied into
  // every caller when the simulator compiles the bench.
  class kc_bench;

    virtual kc_tb_pins pins;

    function new(virtual kc_tb_pins handle);
      pins = handle;
    endfunction

    // ==========================================================================
    // Random numbers
    // ==========================================================================

    // Own generator, so that a run repeats whatever the simulator seeds.
    logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

    function automatic logic [63:0] random64();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 7;
      random_state ^= random_state << 17;
      return random_state;
    endfunction

    function automatic int random_below(int limit);
      logic [63:0] value;
      if (limit <= 1) return 0;
      value = random64();
      return int'(value[62:0] % 63'(limit));
    endfunction

    function automatic bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function automatic logic [15:0] random16();
      logic [63:0] value;
      value = random64();
      return value[15:0];
    endfunction

    function automatic logic [47:0] random48();
      logic [63:0] value;
      value = random64();
      return value[47:0];
    endfunction

    // ==========================================================================
    // Result reporting
    // ==========================================================================

    kc_model model = new();
    string   test_name = "workload";
    int      seed      = 1;

    longint cycle       = 0;
    longint edge_count  = 0;
    longint ring_edges  = 0;
    bit     finished    = 0;
    int     max_latency = 0;

    function automatic void fail(string reason);
      if (!finished) begin
        finished = 1;
        $display("BENCH FAIL %s (test %s, seed %0d, cycle %0d, %0.3f ns)", reason, test_name, seed, cycle, $realtime);
        $error("%s", reason);
        $finish;
      end
    endfunction

    function automatic void check_model();
      if (model.internal_error) fail("reference model used outside its rules");
    endfunction

    // ==========================================================================
    // Lookup traffic
    // ==========================================================================

    typedef struct {
      int          kind;
      logic [47:0] addr;
      logic [1:0]  key_id;
      logic [47:0] pn;
      logic        group;
      int          intended;
    } slot_t;

    typedef struct {
      logic [15:0] tag;
      longint      sent;
      logic [2:0]  drop;
      logic        hit;
      logic [10:0] key_addr;
      bit          may_be_lost;
    } expect_t;

    slot_t   directed [$];
    expect_t expected [$];

    // traffic mix in percent
    int traffic_rate   = 0;
    int traffic_miss   = 10;
    int traffic_no_key = 5;
    int traffic_replay = 10;

    // addresses the bench inserted and those it must not look up now
    logic [47:0] known [$];
    bit          locked [logic [47:0]];
    bit          reserved [logic [47:0]];
    logic [23:0] vendors [4];

    // enable or disable in flight, and lkp_ready seen since
    int transition_dir  = 0;
    bit transition_seen = 0;

    // core reset: last clock edges before rst_n fell and rose
    bit     monitor_on   = 0;
    longint fall_edge    = -1000;
    longint release_edge = -1000;
    longint first_accept = -1;
    int     first_accepted  = FIRST_ACCEPTED;
    int     first_ring_word = FIRST_RING_WORD;
    longint sampled_edge [logic [15:0]];

    // request on the port this cycle, for the sampling edge
    bit          drive_valid   = 0;
    bit          drive_ready   = 0;
    int          drive_transition = 0;
    bit          drive_execute = 0;
    logic [15:0] drive_tag     = '0;
    longint      drive_cycle   = 0;
    int          drive_intended = -1;
    logic [15:0] next_tag      = '0;
    longint      idle_edges    = 0;

    // throughput window
    longint window_start    = -1;
    longint window_end      = -1;
    longint window_responses = 0;

    function automatic logic [47:0] vendor_address();
      logic [47:0] value;
      value = random48();
      return {vendors[random_below(4)], value[23:0]};
    endfunction

    function automatic logic [47:0] fresh_address();
      logic [47:0] addr;
      for (int tries = 0; tries < 64; tries++) begin
        addr = vendor_address();
        if (!model.contains(addr) && !locked.exists(addr) && !reserved.exists(addr) && addr != '0) return addr;
      end
      fail("no fresh address found");
      return '0;
    endfunction

    function automatic bit pick_known(output logic [47:0] addr);
      for (int tries = 0; tries < 6; tries++) begin
        if (known.size() == 0) return 0;
        addr = known[random_below(known.size())];
        if (!locked.exists(addr) && !reserved.exists(addr) && model.contains(addr)) return 1;
      end
      return 0;
    endfunction

    // A request for a promoted-new slot is allowed while the queue of the
    // install engine cannot overflow.
    function automatic bit promotion_allowed(int bank, int bucket, int way, int slot);
      if (model.promotions.size() < PROMOTION_DEPTH) return 1;
      foreach (model.promotions[i]) begin
        if (model.promotions[i].bank == bank && model.promotions[i].bucket == bucket &&
            model.promotions[i].way == way && model.promotions[i].slot == slot)
          return 1;
      end
      return 0;
    endfunction

    function automatic slot_t pick_request();
      slot_t       request;
      probe_t      found;
      entry_t      entry;
      logic [47:0] addr;
      logic [47:0] counter;
      int          roll;
      int          pick;
      int          bucket;
      bit          replay;

      request.kind = SLOT_REQUEST;
      request.addr = fresh_address();
      request.key_id = random_below(4);
      request.pn = random48();
      request.group = random_below(2);
      request.intended = -1;
      if (!model.enabled && transition_dir == 0) begin
        if (known.size() > 0 && chance(50)) request.addr = known[random_below(known.size())];
        if (locked.exists(request.addr) || reserved.exists(request.addr)) request.addr = fresh_address();
        return request;
      end

      roll = random_below(100);
      if (roll < traffic_miss || !pick_known(addr)) return request;
      found = model.probe(addr);
      bucket = found.bucket[found.bank];
      entry = model.tags[found.bank][bucket][found.way];
      request.addr = addr;

      // no live slot with this key ID
      if (roll < traffic_miss + traffic_no_key) begin
        for (int k = 0; k < 4; k++) begin
          request.key_id = random_below(4);
          if (!(kc_model::slot_live(entry.state, 0) && entry.key0 == request.key_id) &&
              !(kc_model::slot_live(entry.state, 1) && entry.key1 == request.key_id))
            return request;
        end
        request.addr = fresh_address();
        return request;
      end

      // a live slot, accepted or replayed
      pick = random_below(2);
      if (!kc_model::slot_live(entry.state, pick)) pick = 1 - pick;
      request.key_id = kc_model::slot_key(entry, pick);
      counter = model.counters[found.bank][bucket][found.way][pick];
      replay = (roll < traffic_miss + traffic_no_key + traffic_replay) || transition_dir != 0;
      if (kc_model::slot_is_new(entry.state, pick) && !promotion_allowed(found.bank, bucket, found.way, pick))
        replay = 1;
      if (replay)
        request.pn = counter - random_below((counter > 3) ? 4 : int'(counter) + 1);
      else
        request.pn = counter + 1 + random_below(4);
      return request;
    endfunction

    // drive the next pipeline slot
    function automatic void drive_slot();
      slot_t slot;
      drive_valid = 0;
      drive_execute = 0;
      drive_intended = -1;
      if (directed.size() > 0) begin
        slot = directed.pop_front();
      end
      else begin
        slot.kind = chance(traffic_rate) ? SLOT_FILL : SLOT_IDLE;
        slot.intended = -1;
      end
      if (slot.kind == SLOT_FILL) slot = pick_request();

      if (slot.kind == SLOT_REQUEST) begin
        pins.lkp_req_valid = 1'b1;
        pins.lkp_req_addr = slot.addr;
        pins.lkp_req_key_id = slot.key_id;
        pins.lkp_req_pn = slot.pn;
        pins.lkp_req_group = slot.group;
        pins.lkp_req_tag = next_tag;
        drive_valid = 1;
        drive_tag = next_tag;
        drive_cycle = cycle;
        drive_intended = slot.intended;
        next_tag = next_tag + 1;
      end
      else begin
        pins.lkp_req_valid = 1'b0;
        pins.lkp_req_addr = random48();
        pins.lkp_req_key_id = random_below(4);
        pins.lkp_req_pn = random48();
        pins.lkp_req_group = random_below(2);
        pins.lkp_req_tag = random16();
        drive_execute = (slot.kind == SLOT_EXECUTE);
      end
    endfunction

    // expected answer of the request sampled at this edge
    function automatic void classify();
      expect_t entry;
      lookup_t result;

      sampled_edge[drive_tag] = edge_count;

      // not accepted from the first edge of a core reset until the first accepted edge
      if (pins.rst_n !== 1'b1 || edge_count < release_edge + 1 + first_accepted) return;
      if (first_accept < 0) first_accept = edge_count - release_edge - 1;

      entry.tag = drive_tag;
      entry.sent = drive_cycle;
      entry.drop = DROP_NOT_READY;
      entry.hit = 0;
      entry.key_addr = '0;
      entry.may_be_lost = 0;

      // looked up if lkp_ready was 1 in the request's cycle
      if (drive_ready) begin
        result = model.predict(edge_count, pins.lkp_req_addr, pins.lkp_req_key_id, pins.lkp_req_pn);
        if (drive_transition < 0 && (result.counter_write || result.error_event))
          fail("bench sent a request with side effects while the table was disabled");
        model.commit(edge_count, result, $realtime);
        entry.drop = result.drop;
        entry.hit = result.hit;
        entry.key_addr = result.key_addr;
      end
      if (drive_intended >= 0 && int'(entry.drop) != drive_intended)
        fail($sformatf("bench scenario: request for %h key %0d pn %h predicted drop %0d, meant %0d",
                       pins.lkp_req_addr, pins.lkp_req_key_id, pins.lkp_req_pn, entry.drop, drive_intended));
      expected.push_back(entry);
    endfunction

    function automatic void clock_rise();
      edge_count = edge_count + 1;
      if (!drive_valid) idle_edges++;
      if (drive_execute) begin
        model.execute_pending(edge_count, $realtime);
        check_model();
      end
      if (drive_valid) classify();
    endfunction

    function automatic void check_response();
      expect_t entry;
      int      index;

      if (pins.lkp_rsp_valid === 1'b1) begin
        // one more response at most, in the cycle after the first edge of a core reset
        if (pins.rst_n !== 1'b1 && edge_count > fall_edge + 1)
          fail($sformatf("response with tag %h during the core reset", pins.lkp_rsp_tag));
        index = -1;
        foreach (expected[i]) begin
          if (index < 0 && expected[i].tag == pins.lkp_rsp_tag) index = i;
        end
        if (index < 0)
          fail($sformatf("response with tag %h, sampled %0d edges after rst_n fell and %0d after it rose",
                         pins.lkp_rsp_tag, sampled_edge[pins.lkp_rsp_tag] - fall_edge,
                         sampled_edge[pins.lkp_rsp_tag] - release_edge));
        for (int i = 0; i < index; i++) begin
          if (!expected[0].may_be_lost)
            fail($sformatf("response for tag %h before the one for tag %h", pins.lkp_rsp_tag, expected[0].tag));
          void'(expected.pop_front());
        end
        entry = expected.pop_front();

        if (cycle - entry.sent > max_latency) max_latency = int'(cycle - entry.sent);
        if (cycle - entry.sent != LATENCY)
          fail($sformatf("tag %h answered after %0d cycles", pins.lkp_rsp_tag, cycle - entry.sent));
        if (entry.sent >= window_start && entry.sent < window_end) window_responses++;
        if (pins.lkp_rsp_drop !== entry.drop || pins.lkp_rsp_hit !== entry.hit ||
            pins.lkp_rsp_key_addr !== entry.key_addr)
          fail($sformatf("tag %h (sent in cycle %0d): drop %0d hit %0d key_addr %h, expected %0d %0d %h",
                         pins.lkp_rsp_tag, entry.sent, pins.lkp_rsp_drop, pins.lkp_rsp_hit, pins.lkp_rsp_key_addr,
                         entry.drop, entry.hit, entry.key_addr));
      end
      else if (pins.lkp_rsp_valid !== 1'b0) begin
        fail("lkp_rsp_valid is unknown");
      end
      else if (pins.lkp_rsp_hit !== 1'b0 || pins.lkp_rsp_drop !== 3'd0) begin
        fail($sformatf("hit %b and drop %0d in a cycle without a response (rst_n %b, %0d edges after it fell)",
                       pins.lkp_rsp_hit, pins.lkp_rsp_drop, pins.rst_n, edge_count - fall_edge));
      end

      // a response that is due and was not given
      while (expected.size() > 0 && cycle - expected[0].sent >= LATENCY) begin
        if (!expected[0].may_be_lost)
          fail($sformatf("no response for tag %h sent in cycle %0d", expected[0].tag, expected[0].sent));
        void'(expected.pop_front());
      end
    endfunction

    function automatic void check_ready();
      if (pins.lkp_ready !== 1'b0 && pins.lkp_ready !== 1'b1) begin
        fail("lkp_ready is unknown");
        return;
      end

      // 0 from the second edge of a core reset
      if (pins.rst_n !== 1'b1 && edge_count < fall_edge + 2) return;

      // while switched, lkp_ready changes once
      if (transition_dir != 0) begin
        if (pins.lkp_ready == (transition_dir > 0)) transition_seen = 1;
        else if (transition_seen) fail("lkp_ready changed back while the table was switched");
        return;
      end
      if (pins.lkp_ready != model.enabled)
        fail($sformatf("lkp_ready is %0d, expected %0d", pins.lkp_ready, model.enabled));
    endfunction

    function automatic void clock_fall();
      cycle = cycle + 1;
      if (cycle > WATCHDOG_CYCLES) fail("watchdog expired");
      if (monitor_on) begin
        check_response();
        check_ready();
      end
      drive_ready = pins.lkp_ready === 1'b1;
      drive_transition = transition_dir;
      drive_slot();
    endfunction

    // ==========================================================================
    // Ring master
    // ==========================================================================

    logic [15:0] ring_rx [$];
    bit          ring_taken = 0;
    longint      ring_release_edge = -1000;

    // A word is taken unless the ring reset holds the node, up to Q+1.
    function automatic void ring_rise();
      ring_edges = ring_edges + 1;
      ring_taken = pins.ring_in_valid === 1'b1 && pins.ring_rst_n === 1'b1 &&
                   ring_edges >= ring_release_edge + 1 + first_ring_word;
    endfunction

    // every word taken comes back one ring cycle later
    function automatic void ring_fall();
      if (pins.ring_out_valid === 1'b1) ring_rx.push_back(pins.ring_out_data);
      if (monitor_on && pins.ring_out_valid !== ring_taken)
        fail($sformatf("ring_out_valid is %b, expected %b", pins.ring_out_valid, ring_taken));
    endfunction

    task automatic ring_drive(input logic valid, input logic [15:0] data);
      @(negedge ring_clk);
      pins.ring_in_valid = valid;
      pins.ring_in_data = data;
      -> ring_word_change;
    endtask

    task automatic ring_idle(input int cycles);
      repeat (cycles) ring_drive(1'b0, random16());
    endtask

    task automatic ring_frame(input logic [15:0] header, input logic [15:0] data,
                              output logic [15:0] got_header, output logic [15:0] got_data, output int got);
      int waited;
      if (ring_rx.size() != 0) fail($sformatf("ring word %h arrived outside a frame", ring_rx[0]));
      ring_drive(1'b1, header);
      if (chance(15)) ring_idle(1 + random_below(2));
      ring_drive(1'b1, data);
      ring_drive(1'b0, random16());
      waited = 0;
      while (ring_rx.size() < 2 && waited < 4) begin
        @(posedge ring_clk);
        waited++;
      end
      got = ring_rx.size();
      got_header = (got > 0) ? ring_rx[0] : 16'hxxxx;
      got_data = (got > 1) ? ring_rx[1] : 16'hxxxx;
      ring_rx.delete();
    endtask

    task automatic ring_read(input logic [7:0] offset, output logic [15:0] value);
      logic [15:0] header;
      logic [15:0] data;
      logic [15:0] got_header;
      logic [15:0] got_data;
      int          got;
      header = {FRAME_READ, model.node, offset};
      data = random16();
      ring_frame(header, data, got_header, got_data, got);
      if (got != 2) fail($sformatf("READ frame of register %h came back with %0d words", offset, got));
      value = 16'hxxxx;
      if (model.enumerated) begin
        if (got_header !== {FRAME_READ_REPLY, model.node, offset})
          fail($sformatf("READ of register %h came back with header %h", offset, got_header));
        value = got_data;
      end
      else if (got_header !== header || got_data !== data) begin
        fail("a node without an address answered a READ");
      end
    endtask

    task automatic ring_write(input logic [7:0] offset, input logic [15:0] value);
      logic [15:0] header;
      logic [15:0] got_header;
      logic [15:0] got_data;
      int          got;
      header = {FRAME_WRITE, model.node, offset};
      ring_frame(header, value, got_header, got_data, got);
      if (got != 2 || got_header !== header || got_data !== value)
        fail($sformatf("WRITE frame %h %h came back as %h %h", header, value, got_header, got_data));
      if (model.enumerated && offset != REG_CMD) model.reg_write(offset, value);
    endtask

    task automatic enumerate(input logic [5:0] address);
      logic [15:0] header;
      logic [15:0] data;
      logic [15:0] got_header;
      logic [15:0] got_data;
      logic [5:0]  next;
      int          got;
      header = random16();
      header[15:8] = {FRAME_ENUM, address};
      data = random16();
      next = address + 6'd1;
      ring_frame(header, data, got_header, got_data, got);
      if (got != 2 || got_header !== {FRAME_ENUM, next, header[7:0]} || got_data !== data)
        fail($sformatf("ENUM %h %h came back as %h %h", header, data, got_header, got_data));
      model.enumerate(address);
    endtask

    task automatic read_check(input logic [7:0] offset);
      logic [15:0] value;
      logic [15:0] wanted;
      logic [15:0] mask;
      ring_read(offset, value);
      model.reg_expect(offset, $realtime, wanted, mask);
      if (((value ^ wanted) & mask) != 0 || $isunknown(value & mask))
        fail($sformatf("register %h reads %h, expected %h (compared bits %h)", offset, value, wanted, mask));
    endtask

    task automatic read_status(output logic [15:0] value);
      ring_read(REG_STATUS, value);
      if (!model.status_read(value, $realtime)) fail(model.why);
      check_model();
    endtask

    // ==========================================================================
    // Commands
    // ==========================================================================

    logic [1:0] sequence_tag = '0;

    task automatic set_args(input logic [47:0] addr, input logic [47:0] pn);
      for (int i = 0; i < 3; i++) begin
        if (model.args[i] != addr[16*i +: 16]) ring_write(REG_ARG_ADDR + i, addr[16*i +: 16]);
        if (model.args[3 + i] != pn[16*i +: 16]) ring_write(REG_ARG_PN + i, pn[16*i +: 16]);
      end
    endtask

    function automatic logic [15:0] command_word(logic [3:0] opcode, logic [1:0] key_id, logic group,
                                                 int bank, int row);
      logic [15:0] word;
      word = '0;
      word[3:0] = opcode;
      word[5:4] = key_id;
      word[6] = group;
      word[8:7] = bank[1:0];
      word[11:9] = row[2:0];
      word[15:14] = sequence_tag;
      return word;
    endfunction

    // CMD write and the STATUS read behind it
    task automatic issue(input logic [15:0] word, output int answer);
      logic [15:0] status;
      int          direction;
      direction = 0;
      if (word[3:0] == CMD_ENABLE && !model.enabled) direction = 1;
      if (word[3:0] == CMD_DISABLE && model.enabled) direction = -1;
      if (direction != 0 && !model.busy && !model.status_new && !model.pending) begin
        transition_dir = direction;
        transition_seen = 0;
      end
      sequence_tag = sequence_tag + 1;
      ring_write(REG_CMD, word);
      answer = model.cmd_write(word);
      read_status(status);
      if (answer == WRITE_UNKNOWN) answer = status[12] ? WRITE_REFUSED : WRITE_ACCEPTED;
      if (!model.pending) transition_dir = 0;
    endtask

    // CMD write without the STATUS read, so that the next status stays unread
    task automatic issue_quiet(input logic [15:0] word, output int answer);
      sequence_tag = sequence_tag + 1;
      ring_write(REG_CMD, word);
      answer = model.cmd_write(word);
    endtask

    task automatic wait_status(input int limit_ring_cycles);
      logic [15:0] status;
      longint      start;
      start = ring_edges;
      while (model.pending) begin
        if (ring_edges - start > limit_ring_cycles)
          fail($sformatf("command %h gave no status in %0d ring cycles", model.pending_cmd, limit_ring_cycles));
        ring_idle(1 + random_below(3));
        read_status(status);
      end
      transition_dir = 0;
      read_check(REG_KEY_ADDR);
    endtask

    task automatic command(input logic [3:0] opcode, input logic [1:0] key_id = 2'd0, input logic group = 1'b0,
                           input int bank = 0, input int row = 0, input int limit_ring_cycles = 4000);
      int answer;
      int saved;
      issue(command_word(opcode, key_id, group, bank, row), answer);
      if (answer != WRITE_ACCEPTED) fail($sformatf("command %0d refused", opcode));

      // an install needs idle slots
      saved = traffic_rate;
      if (traffic_rate > 90) traffic_rate = 90;
      wait_status(limit_ring_cycles);
      traffic_rate = saved;
    endtask

    function automatic void note_known(logic [47:0] addr);
      foreach (known[i]) begin
        if (known[i] == addr) return;
      end
      known.push_back(addr);
    endfunction

    function automatic bit promotion_waiting(logic [47:0] addr);
      foreach (model.promotions[i]) begin
        if (model.promotions[i].addr == addr) return 1;
      end
      return 0;
    endfunction

    // Idle slots let the install engine work off its promotion queue.
    task automatic drain();
      int saved;
      saved = traffic_rate;
      traffic_rate = 0;
      repeat (LATENCY + 2 + 40 * PROMOTION_DEPTH) @(posedge clk);
      model.drain_promotions();
      check_model();
      traffic_rate = saved;
    endtask

    task automatic insert(input logic [47:0] addr, input logic [1:0] key_id, input logic group,
                          input logic [47:0] pn, input int wanted = -1);
      if (promotion_waiting(addr)) drain();
      locked[addr] = 1;
      set_args(addr, pn);
      command(CMD_INSERT, key_id, group);
      locked.delete(addr);
      if (model.status_code == ST_OK) note_known(addr);
      if (wanted >= 0 && int'(model.status_code) != wanted)
        fail($sformatf("bench scenario: insert of %h gave status %0d, meant %0d", addr, model.status_code, wanted));
    endtask

    task automatic delete_entry(input logic [47:0] addr, input int wanted = -1);
      if (promotion_waiting(addr)) drain();
      locked[addr] = 1;
      set_args(addr, {model.args[5], model.args[4], model.args[3]});
      command(CMD_DELETE);
      locked.delete(addr);
      if (wanted >= 0 && int'(model.status_code) != wanted)
        fail($sformatf("bench scenario: delete of %h gave status %0d, meant %0d", addr, model.status_code, wanted));
    endtask

    // Tight schedule: full request rate holds the command until the bench
    // leaves an idle slot for the probe, and a second one for the write.
    task automatic tight_command(input logic [3:0] opcode, input logic [47:0] addr, input logic [1:0] key_id,
                                 input logic group, input logic [47:0] pn, input int gap,
                                 input slot_t middle [$], input slot_t behind [$]);
      int    saved;
      int    answer;
      slot_t slot;
      if (model.promotions.size() > 0) drain();
      saved = traffic_rate;
      traffic_rate = 100;
      locked[addr] = 1;
      set_args(addr, pn);
      issue(command_word(opcode, key_id, group, 0, 0), answer);
      if (answer != WRITE_ACCEPTED) fail("command for the tight schedule refused");
      repeat (60) @(posedge clk);

      slot.kind = SLOT_IDLE;
      slot.intended = -1;
      directed.push_back(slot);
      for (int i = 0; i < gap; i++) begin
        if (i < middle.size()) begin
          directed.push_back(middle[i]);
        end
        else begin
          slot.kind = SLOT_FILL;
          directed.push_back(slot);
        end
      end
      slot.kind = SLOT_EXECUTE;
      directed.push_back(slot);
      foreach (behind[i]) directed.push_back(behind[i]);
      while (directed.size() > 0) @(posedge clk);
      repeat (LATENCY + 2) @(posedge clk);
      traffic_rate = saved;
      wait_status(2000);
      locked.delete(addr);
      if (opcode == CMD_INSERT && model.status_code == ST_OK) note_known(addr);
    endtask

    function automatic slot_t request_slot(logic [47:0] addr, logic [1:0] key_id, logic [47:0] pn, int intended = -1);
      slot_t slot;
      slot.kind = SLOT_REQUEST;
      slot.addr = addr;
      slot.key_id = key_id;
      slot.pn = pn;
      slot.group = random_below(2);
      slot.intended = intended;
      return slot;
    endfunction

    function automatic slot_t filler_slot(bit idle);
      slot_t slot;
      slot.kind = idle ? SLOT_IDLE : SLOT_FILL;
      slot.intended = -1;
      return slot;
    endfunction

    // one directed lookup, answered before the task returns
    task automatic lookup(input logic [47:0] addr, input logic [1:0] key_id, input logic [47:0] pn,
                          input int intended = -1);
      @(posedge clk);
      directed.push_back(request_slot(addr, key_id, pn, intended));
      while (directed.size() > 0) @(posedge clk);
      repeat (LATENCY + 2) @(posedge clk);
    endtask

    // the background traffic leaves these addresses to the test
    task automatic reserve(input logic [47:0] addr);
      reserved[addr] = 1;
      repeat (2) @(posedge clk);
    endtask

    task automatic settle();
      repeat (LATENCY + 2) @(posedge clk);
      while (directed.size() > 0) @(posedge clk);
      #(SETTLE_NS + 10.0);
    endtask

    function automatic logic [47:0] slot_counter(logic [47:0] addr, int slot);
      probe_t found;
      found = model.probe(addr);
      return model.counters[found.bank][found.bucket[found.bank]][found.way][slot];
    endfunction

    function automatic entry_t entry_of(logic [47:0] addr);
      probe_t found;
      found = model.probe(addr);
      return model.tags[found.bank][found.bucket[found.bank]][found.way];
    endfunction

    function automatic int slot_of(logic [47:0] addr, logic [1:0] key_id);
      entry_t entry;
      entry = entry_of(addr);
      for (int s = 0; s < 2; s++) begin
        if (kc_model::slot_live(entry.state, s) && kc_model::slot_key(entry, s) == key_id) return s;
      end
      return -1;
    endfunction

    // ==========================================================================
    // Resets
    // ==========================================================================

    function automatic real clock_offset(real low, real high);
      return period_ns * (low + (high - low) * random_below(1000) / 1000.0);
    endfunction

    static function bit near_edge(real time_ns, real first, real period);
      real phase;
      phase = time_ns - first - period * $floor((time_ns - first) / period);
      return phase < 0.02 || phase > period - 0.02;
    endfunction

    // A reset edge is kept off the rising edges of both clocks, so that P and
    // Q are the first edges after it.
    function automatic real off_edges(real time_ns);
      for (int i = 0; i < 40; i++) begin
        if (!near_edge(time_ns, clk_first_rise, period_ns) && !near_edge(time_ns, ring_first_rise, RING_PERIOD_NS))
          return time_ns;
        time_ns += 0.013;
      end
      return time_ns;
    endfunction

    task automatic wait_until(input real time_ns);
      if (time_ns > $realtime) #(time_ns - $realtime);
    endtask

    function automatic real core_reset_length();
      return (CORE_RESET_CYCLES * period_ns > CORE_RESET_NS) ? CORE_RESET_CYCLES * period_ns : CORE_RESET_NS;
    endfunction

    function automatic void set_core_reset(input logic level);
      pins.rst_n = level;
      -> core_reset_change;
    endfunction

    function automatic void set_ring_reset(input logic level);
      pins.ring_rst_n = level;
      -> ring_reset_change;
    endfunction

    task automatic core_reset_pulse(input real length_ns, input int outcome);
      real start;
      @(posedge clk);
      wait_until(off_edges($realtime + clock_offset(0.1, 0.8)));
      start = $realtime;
      set_core_reset(1'b0);
      fall_edge = edge_count;
      foreach (expected[i]) expected[i].may_be_lost = 1;
      model.core_reset_begin(outcome, $realtime);
      transition_dir = 0;
      locked.delete();
      known.delete();
      wait_until(off_edges(start + length_ns + 0.002));
      set_core_reset(1'b1);
      release_edge = edge_count;
      first_accept = -1;
      model.core_reset_end($realtime);
    endtask

    // Words are sent again from Q+2 unless the test wants the first cycles.
    task automatic ring_reset_pulse(input real length_ns, input bit hold_off = 1'b1);
      real start;
      @(posedge ring_clk);
      wait_until(off_edges($realtime + 0.2 + 1.2 * random_below(1000) / 1000.0));
      start = $realtime;
      set_ring_reset(1'b0);
      model.ring_reset();
      wait_until(off_edges(start + length_ns + 0.002));
      set_ring_reset(1'b1);
      ring_release_edge = ring_edges;
      ring_rx.delete();
      if (hold_off) repeat (first_ring_word) @(posedge ring_clk);
    endtask

    // both resets asserted close together, each at its own length
    task automatic both_resets(input real core_ns, input real ring_ns);
      fork
        core_reset_pulse(core_ns, OUTCOME_CORE_RESET);
        begin
          #(random_below(3000) / 1000.0);
          ring_reset_pulse(ring_ns);
        end
      join
      model.drop_pending();
      model.ring_reset_state();
    endtask

    // Both resets, with test_mode changed while both are asserted so that no
    // reset output glitches.
    task automatic both_resets_switching(input bit bypass);
      fork
        core_reset_pulse(core_reset_length(), OUTCOME_CORE_RESET);
        begin
          #(random_below(3000) / 1000.0);
          ring_reset_pulse(RING_RESET_NS);
        end
        begin
          while (pins.rst_n !== 1'b0 || pins.ring_rst_n !== 1'b0) #0.05;
          pins.test_mode = bypass;
          -> mode_change;
          first_accepted = bypass ? FIRST_ACCEPTED - SYNC_STAGES : FIRST_ACCEPTED;
          first_ring_word = bypass ? FIRST_RING_WORD - SYNC_STAGES : FIRST_RING_WORD;
        end
      join
      model.drop_pending();
      model.ring_reset_state();
    endtask

    // requests are accepted again and the ring side sees the core out of reset
    task automatic wait_core_ready();
      while (edge_count < release_edge + 2 + first_accepted) @(posedge clk);
      while ($realtime - model.reset_change_ns < SETTLE_NS + 10.0) @(posedge clk);
    endtask

    // The scoreboard holds requests before the first accepted edge (P+3, or
    // P+1 with test_mode at 1) unaccepted and later ones accepted, so the
    // bench only has to have sent one at that edge.
    task automatic report_accept_window();
      if (first_accept != first_accepted) fail("bench scenario: no request in the first cycle after the core reset");
    endtask

    // ==========================================================================
    // Table set-up
    // ==========================================================================

    // rows are kept through a core reset, so only unknown ones are written
    task automatic load_matrices(input bit every = 1'b0);
      logic [47:0] row;
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 7; r++) begin
          if (!every && model.matrix_known[b][r]) continue;
          row = random48();
          if (row == '0) row = 48'h1;
          set_args(row, {model.args[5], model.args[4], model.args[3]});
          command(CMD_MATRIX, 2'd0, 1'b0, b, r);
          if (model.status_code != ST_SWEPT) fail("bench scenario: matrix row not written");
        end
      end
    endtask

    task automatic start_up();
      int saved;
      saved = traffic_rate;
      traffic_rate = 25;
      enumerate(random_below(64));
      load_matrices(1'b1);
      command(CMD_ENABLE);
      traffic_rate = saved;
    endtask

    task automatic populate(input int count);
      logic [47:0] addr;
      for (int i = 0; i < count; i++) begin
        addr = fresh_address();
        insert(addr, random_below(4), random_below(2), {32'd0, random16()});
      end
    endtask

    // an address whose bucket is given in every bank
    function automatic logic [47:0] address_in(int buckets [4]);
      bit          wanted [4];
      logic [47:0] addr;
      for (int b = 0; b < 4; b++) wanted[b] = 1;
      for (int tries = 0; tries < 32; tries++) begin
        if (!model.solve_address(wanted, buckets, random48(), addr))
          fail("bench scenario: hash equations have no solution");
        if (!model.contains(addr) && !locked.exists(addr) && addr != '0) return addr;
      end
      fail("bench scenario: no free address in the buckets");
      return '0;
    endfunction

    // a bucket in every bank with both ways free
    function automatic void empty_buckets(output int buckets [4]);
      bit free;
      for (int tries = 0; tries < 500; tries++) begin
        free = 1;
        for (int b = 0; b < 4; b++) begin
          buckets[b] = random_below(128);
          for (int w = 0; w < 2; w++) begin
            if (kc_model::state_valid(model.tags[b][buckets[b]][w].state)) free = 0;
          end
        end
        if (free) return;
      end
      fail("bench scenario: no empty buckets");
    endfunction

    // ==========================================================================
    // Filled buckets
    // ==========================================================================

    // Eight entries on one bucket tuple fill both ways of every bank in
    // least-loaded order, entry i in bank i % 4 and way i / 4.
    task automatic fill_tuple(output int tuple [4], output logic [47:0] entries [8],
                              input logic [47:0] counter [8]);
      logic [47:0] addr;
      empty_buckets(tuple);
      for (int i = 0; i < 8; i++) begin
        addr = address_in(tuple);
        reserve(addr);
        insert(addr, 2'(i), 0, counter[i], ST_OK);
        if (model.key_addr_reg != kc_model::make_key_addr(i % 4, tuple[i % 4], i / 4, 0))
          fail("bench scenario: tuple not filled in least-loaded order");
        entries[i] = addr;
      end
    endtask

    // Entries in buckets 0 to 15, 127 and one more of every bank. A full
    // blocker tuple leaves one bank with free ways for each address.
    task automatic fill_buckets(output logic [47:0] placed [$], output int blocker [4],
                                output logic [47:0] blocked [8]);
      logic [47:0] counter [8];
      logic [47:0] addr;
      int          target [4];
      int          buckets [$];
      placed.delete();
      foreach (counter[i]) counter[i] = random48();
      fill_tuple(blocker, blocked, counter);
      foreach (blocked[i]) placed.push_back(blocked[i]);
      for (int b = 0; b < 4; b++) begin
        buckets.delete();
        for (int x = 0; x < 16; x++) buckets.push_back(x);
        buckets.push_back(127);
        buckets.push_back(16 + random_below(111));
        foreach (buckets[i]) begin
          if (buckets[i] == blocker[b]) continue;
          if (kc_model::state_valid(model.tags[b][buckets[i]][0].state) &&
              kc_model::state_valid(model.tags[b][buckets[i]][1].state))
            continue;
          target = blocker;
          target[b] = buckets[i];
          addr = address_in(target);
          reserve(addr);
          insert(addr, random_below(4), random_below(2), random48(), ST_OK);
          if (model.key_addr_reg[10:2] != {2'(b), 7'(buckets[i])})
            fail("bench scenario: entry not in the chosen bucket");
          placed.push_back(addr);
        end
      end
    endtask

    // ==========================================================================
    // Error sweep
    // ==========================================================================

    // Lookups for the sweep. Each is followed by a miss on another bucket, so
    // that no macro read can pass for its neighbour's.
    function automatic void sweep_request(logic [47:0] addr, logic [1:0] key_id, logic [47:0] pn, int intended);
      directed.push_back(request_slot(addr, key_id, pn, intended));
      directed.push_back(request_slot(fresh_address(), random_below(4), random48(), DROP_MISS));
    endfunction

    task automatic sweep_wait();
      while (directed.size() > 0) @(posedge clk);
      repeat (LATENCY + 2) @(posedge clk);
    endtask

    // one bit flipped in the tag word of every entry, every key ID looked up
    task automatic tag_sweep(input logic [47:0] entries [8], input int position);
      int slot;
      foreach (entries[k]) kc_fault_pkg::tag_fault[entries[k]] = 64'd1 << position;
      @(posedge clk);
      foreach (entries[k]) begin
        for (int key = 0; key < 4; key++) begin
          slot = slot_of(entries[k], key);
          if (slot >= 0)
            sweep_request(entries[k], key, slot_counter(entries[k], slot), DROP_REPLAY);
          else
            sweep_request(entries[k], key, random48(), DROP_NO_KEY);
        end
      end
      sweep_wait();
      foreach (entries[k]) kc_fault_pkg::tag_fault.delete(entries[k]);
    endtask

    // One bit flipped in every counter word of the entries. A frame at the
    // counter and one above it show a corrected value that is too high or
    // too low.
    task automatic counter_sweep(input logic [47:0] entries [8], input int position);
      logic [47:0] value [8][2];
      entry_t      entry;
      foreach (entries[k]) begin
        for (int s = 0; s < 2; s++) begin
          value[k][s] = slot_counter(entries[k], s);
          kc_fault_pkg::counter_fault[value[k][s]] = 64'd1 << position;
        end
      end
      for (int above = 0; above < 2; above++) begin
        @(posedge clk);
        foreach (entries[k]) begin
          entry = entry_of(entries[k]);
          for (int s = 0; s < 2; s++)
            sweep_request(entries[k], kc_model::slot_key(entry, s), value[k][s] + above,
                          above ? DROP_ACCEPT : DROP_REPLAY);
        end
        sweep_wait();
      end
      foreach (value[k, s]) kc_fault_pkg::counter_fault.delete(value[k][s]);
    endtask

    // Bit 2 of ERRORS for one counter word: a lookup that finds the other way
    // of the bucket reads the word and does not report it, one that finds
    // this way reports it whichever slot it uses.
    task automatic corrected_counter_report(input logic [47:0] entries [8]);
      logic [47:0] value;
      entry_t      entry;
      int          slot;
      int          other;
      for (int k = 0; k < 8; k++) begin
        other = (k + 4) % 8;
        slot = random_below(2);
        value = slot_counter(entries[k], slot);
        command(CMD_CLEAR_ERRORS);
        kc_fault_pkg::counter_fault[value] = 64'd1 << random_below(COUNTER_POSITIONS);
        entry = entry_of(entries[other]);
        lookup(entries[other], kc_model::slot_key(entry, slot), slot_counter(entries[other], slot), DROP_REPLAY);
        settle();
        read_check(REG_ERRORS);
        entry = entry_of(entries[k]);
        lookup(entries[k], kc_model::slot_key(entry, 1 - slot), slot_counter(entries[k], 1 - slot), DROP_REPLAY);
        settle();
        read_check(REG_ERRORS);
        kc_fault_pkg::counter_fault.delete(value);
      end
    endtask

    // two bits flipped: ECC from every tag word and every counter word
    task automatic double_errors(input logic [47:0] entries [8]);
      logic [47:0] value;
      entry_t      entry;
      int          first;
      command(CMD_CLEAR_ERRORS);
      foreach (entries[k]) begin
        first = random_below(TAG_POSITIONS - 1);
        kc_fault_pkg::tag_fault[entries[k]] = (64'd3 << first);
        lookup(entries[k], random_below(4), random48(), DROP_ECC);
        kc_fault_pkg::tag_fault.delete(entries[k]);
      end
      settle();
      read_check(REG_ERRORS);
      command(CMD_CLEAR_ERRORS);
      foreach (entries[k]) begin
        entry = entry_of(entries[k]);
        for (int s = 0; s < 2; s++) begin
          value = slot_counter(entries[k], s);
          first = random_below(COUNTER_POSITIONS - 1);
          kc_fault_pkg::counter_fault[value] = (64'd3 << first);
          lookup(entries[k], kc_model::slot_key(entry, s), value + 1, DROP_ECC);
          kc_fault_pkg::counter_fault.delete(value);
        end
      end
      settle();
      read_check(REG_ERRORS);
      command(CMD_CLEAR_ERRORS);
    endtask

    // Entries in both ways of every bank with both slots live. The steps
    // rekey and promote one slot at a time, the counters of each slot
    // alternate between a value and its complement, and the bit positions
    // are shared out between the steps.
    task automatic error_sweep();
      int          tuple [4];
      logic [47:0] entries [8];
      logic [47:0] pattern [8][2];
      logic [47:0] counter [8];
      int          writes [8][2];
      int          slot;
      logic [1:0]  key_id;
      entry_t      entry;

      foreach (pattern[k, s]) begin
        pattern[k][s] = random48();
        pattern[k][s][47:46] = 2'b01;
        writes[k][s] = 0;
      end
      foreach (counter[k]) counter[k] = pattern[k][0];
      fill_tuple(tuple, entries, counter);
      foreach (entries[k]) writes[k][0] = 1;

      for (int step = 0; step < SWEEP_STEPS; step++) begin
        // rekey the slot that is not current, then promote it
        slot = (step % 2 == 1) ? 0 : 1;
        foreach (entries[k]) begin
          key_id = 2'(k + SWEEP_KEYS[step][slot]);
          insert(entries[k], key_id, random_below(2),
                 writes[k][slot] % 2 ? ~pattern[k][slot] : pattern[k][slot]);
          writes[k][slot]++;
          accept_frame(entries[k], key_id);
          if (k % 4 == 3) drain();
        end
        foreach (entries[k]) begin
          entry = entry_of(entries[k]);
          if (entry.state != {1'(slot), OTHER_OLD} || entry.key0 != 2'(k + SWEEP_KEYS[step][0]) ||
              entry.key1 != 2'(k + SWEEP_KEYS[step][1]))
            fail($sformatf("bench scenario: sweep entry %0d state %b keys %0d %0d", k, entry.state,
                           entry.key0, entry.key1));
        end

        for (int p = step; p < TAG_POSITIONS; p += SWEEP_STEPS) tag_sweep(entries, p);
        for (int p = step; p < COUNTER_POSITIONS; p += SWEEP_STEPS) counter_sweep(entries, p);
        settle();
        read_check(REG_ERRORS);
        if (step == 0) begin
          corrected_counter_report(entries);
          double_errors(entries);
        end
      end
      command(CMD_CLEAR_ERRORS);
    endtask

    // ==========================================================================
    // Test: workload
    // ==========================================================================

    task automatic test_workload();
      logic [47:0] addr;
      int          length;
      int          rate;
      int          answer;

      start_up();
      traffic_rate = 70;
      populate(40);
      for (int i = 0; i < 8; i++) begin
        addr = known[random_below(known.size())];
        insert(addr, random_below(4), random_below(2), {32'd0, random16()});
      end
      drain();

      // sustained full rate, with an insert left waiting for an idle slot
      traffic_miss = 8;
      traffic_no_key = 4;
      traffic_replay = 6;
      length = 4000;
      traffic_rate = 100;
      @(posedge clk);
      window_start = cycle + 1;
      window_end = window_start + length;
      addr = fresh_address();
      locked[addr] = 1;
      set_args(addr, {32'd0, random16()});
      issue(command_word(CMD_INSERT, random_below(4), 0, 0, 0), answer);
      if (answer != WRITE_ACCEPTED) fail("insert refused");
      while (cycle < window_end - 200) begin
        read_check(REG_ID);
        read_check(REG_ERRORS);
        ring_idle(20);
      end
      if (!model.pending) fail("an insert finished without an idle slot");
      while (cycle < window_end) @(posedge clk);
      traffic_rate = 90;
      wait_status(1000);
      locked.delete(addr);
      note_known(addr);
      repeat (LATENCY + 2) @(posedge clk);
      rate = int'(window_responses * 1000 / length);
      $display("FIGURE lookups_per_kcycle %0d", rate);

      // rekeys after the promotions, and a delete
      drain();
      for (int i = 0; i < 6; i++) begin
        addr = known[random_below(known.size())];
        if (model.contains(addr)) insert(addr, random_below(4), random_below(2), {32'd0, random16()});
      end
      addr = known[random_below(known.size())];
      delete_entry(addr, ST_OK);
      repeat (300) @(posedge clk);
      drain();
      settle();
      read_check(REG_ERRORS);
    endtask

    // ==========================================================================
    // Test: core reset alone in mid-traffic, full request rate across it (R7)
    // ==========================================================================

    task automatic test_resets_core();
      logic [47:0] addr;
      logic [47:0] old [$];
      logic [47:0] placed [$];
      logic [47:0] blocked [8];
      logic [47:0] stale [8];
      int          blocker [4];
      logic [15:0] status;
      int          answer;

      start_up();
      traffic_rate = 70;
      populate(12);
      old = known;

      // entries in many buckets of every bank, and slot 1 counters that the
      // reset sweep must clear
      traffic_rate = 0;
      fill_buckets(placed, blocker, blocked);
      foreach (placed[i]) old.push_back(placed[i]);
      foreach (blocked[k]) begin
        stale[k] = random48() | 48'h1;
        insert(blocked[k], 2'(k + 1), 0, stale[k]);
      end

      // an insert held back by full-rate traffic when the reset comes
      traffic_rate = 100;
      addr = fresh_address();
      locked[addr] = 1;
      set_args(addr, 48'd77);
      issue(command_word(CMD_INSERT, 1, 0, 0, 0), answer);
      if (answer != WRITE_ACCEPTED) fail("insert refused");
      repeat (50) @(posedge clk);

      fork
        core_reset_pulse(400 * period_ns, OUTCOME_CORE_RESET);
        begin
          #(SETTLE_NS + 20.0);
          read_status(status);
          if (!status[11]) fail("STATUS does not show the core in reset");
          wait_status(400);
          if (model.status_code != ST_CORE_RESET) fail("bench scenario: no CORE_RESET status");

          // a command written during the reset ends at once
          if (pins.rst_n !== 1'b0) fail("bench scenario: core reset over too early");
          issue(command_word(CMD_CLEAR_ERRORS, 0, 0, 0, 0), answer);
          if (answer != WRITE_ACCEPTED) fail("command during the core reset refused");
          wait_status(400);
          if (model.status_code != ST_CORE_RESET) fail("bench scenario: no CORE_RESET status");
        end
      join
      wait_core_ready();
      report_accept_window();

      // NOT_READY at full rate through the sweep, and a matrix write that
      // waits for one idle slot
      repeat (200) @(posedge clk);
      wait_core_ready();
      set_args(random48() | 48'h1, 48'd0);
      issue(command_word(CMD_MATRIX, 0, 0, 2, 4), answer);
      if (answer != WRITE_ACCEPTED) fail("matrix write refused");
      repeat (200) @(posedge clk);
      read_status(status);
      if (!model.pending) fail("matrix write finished without an idle slot");
      @(posedge clk);
      directed.push_back(filler_slot(1));
      wait_status(600);
      if (model.status_code != ST_SWEPT) fail("bench scenario: matrix status");
      read_check(REG_ERRORS);

      // matrices kept through the reset, old entries gone
      traffic_rate = 40;
      load_matrices();
      command(CMD_ENABLE);
      foreach (old[i]) lookup(old[i], random_below(4), random48(), DROP_MISS);

      // New entries in the same ways read the cleared slot 1 counters, so a
      // fault on the old values shows nothing.
      traffic_rate = 0;
      foreach (stale[k]) kc_fault_pkg::counter_fault[stale[k]] = 64'd1 << random_below(COUNTER_POSITIONS);
      for (int k = 0; k < 8; k++) begin
        addr = address_in(blocker);
        reserve(addr);
        insert(addr, 2'(k), 0, 48'd300 + k, ST_OK);
        if (model.key_addr_reg != kc_model::make_key_addr(k % 4, blocker[k % 4], k / 4, 0))
          fail("bench scenario: new entry not in the old way");
        lookup(addr, 2'(k), 48'd300 + k, DROP_REPLAY);
      end
      settle();
      read_check(REG_ERRORS);
      kc_fault_pkg::counter_fault.delete();
      traffic_rate = 40;
      populate(6);
      traffic_rate = 80;
      repeat (500) @(posedge clk);
      settle();
      read_check(REG_ERRORS);
    endtask

    // ==========================================================================
    // Test: ring reset alone in mid-traffic (R3, C3)
    // ==========================================================================

    task automatic test_resets_ring();
      logic [47:0] addr;
      logic [47:0] second;
      logic [15:0] status;
      logic [15:0] data;
      logic [5:0]  dropped;
      logic [5:0]  address;
      int          answer;

      start_up();
      traffic_rate = 70;
      populate(12);
      for (int i = 0; i < 6; i++) ring_write(REG_ARG_ADDR + i, random16());

      // an insert that the core has taken, held back by full-rate traffic
      traffic_rate = 100;
      addr = fresh_address();
      locked[addr] = 1;
      set_args(addr, 48'd500);
      issue(command_word(CMD_INSERT, 2, 1, 0, 0), answer);
      if (answer != WRITE_ACCEPTED) fail("insert refused");
      repeat (60) @(posedge clk);

      // long ring reset, lookups answered throughout
      ring_reset_pulse(12 * RING_PERIOD_NS, 1'b0);

      // a frame at Q and Q+1 is dropped, the one from Q+2 is taken
      dropped = random_below(64);
      address = random_below(64);
      data = random16();
      ring_drive(1'b1, {FRAME_ENUM, dropped, 8'h5A});
      ring_drive(1'b1, random16());
      ring_drive(1'b1, {FRAME_ENUM, address, 8'hA5});
      ring_drive(1'b1, data);
      ring_drive(1'b0, random16());
      repeat (3) @(posedge ring_clk);
      if (ring_rx.size() != 2 || ring_rx[0] !== {FRAME_ENUM, address + 6'd1, 8'hA5} || ring_rx[1] !== data)
        fail("words around the end of the ring reset were not dropped until Q+1 and taken from Q+2");
      ring_rx.delete();
      model.enumerate(address);

      // registers cleared
      read_check(REG_NODE);
      for (int i = 1; i < 8; i++) read_check(i);
      read_check(REG_KEY_ADDR);
      read_status(status);
      if (status[15] || status[10]) fail("STATUS after the ring reset shows a command");

      // the held command refuses a new one until its status is read
      second = fresh_address();
      locked[second] = 1;
      set_args(second, 48'd900);
      issue(command_word(CMD_INSERT, 0, 0, 0, 0), answer);
      if (answer != WRITE_REFUSED) fail("command accepted while the core held the status of another");
      if (!model.pending) fail("bench scenario: held command lost");
      traffic_rate = 80;
      wait_status(1000);
      if (model.status_op != CMD_INSERT || model.status_code != ST_OK) fail("bench scenario: held status");
      lookup(addr, 2, 48'd501, DROP_ACCEPT);
      locked.delete(addr);
      note_known(addr);

      // the refused insert goes through now
      issue(command_word(CMD_INSERT, 0, 0, 0, 0), answer);
      if (answer != WRITE_ACCEPTED) fail("command refused after the held status was read");
      wait_status(1000);
      lookup(second, 0, 48'd901, DROP_ACCEPT);
      locked.delete(second);
      note_known(second);

      // ring reset at its shortest after a command was finished and read
      traffic_rate = 90;
      populate(2);
      ring_reset_pulse(RING_RESET_NS);
      enumerate(random_below(64));
      read_status(status);
      populate(2);
      repeat (300) @(posedge clk);
    endtask

    // ==========================================================================
    // Test: each reset in each cycle of a command crossing to the core
    // ==========================================================================

    // CMD frame by hand, with a reset a given time after its data word
    task automatic command_with_reset(input logic [15:0] word, input real delay_ns, input bit core,
                                      output bit written);
      real data_time;
      real fall_time;
      ring_drive(1'b1, {FRAME_WRITE, model.node, REG_CMD});
      ring_drive(1'b1, word);
      data_time = $realtime;
      fall_time = off_edges(data_time + delay_ns);
      written = core || fall_time - data_time > RING_PERIOD_NS / 2.0;
      sequence_tag = sequence_tag + 1;
      fork
        ring_drive(1'b0, random16());
        wait_until(fall_time);
      join
      if (core) begin
        void'(model.cmd_write(word));
        set_core_reset(1'b0);
        fall_edge = edge_count;
        foreach (expected[i]) expected[i].may_be_lost = 1;
        model.core_reset_begin(OUTCOME_CORE_RESET, $realtime);
        locked.delete();
        known.delete();
        wait_until(off_edges(fall_time + core_reset_length() + 0.002));
        set_core_reset(1'b1);
        release_edge = edge_count;
        first_accept = -1;
        model.core_reset_end($realtime);
      end
      else begin
        set_ring_reset(1'b0);
        if (written) void'(model.cmd_write(word));
        model.ring_reset();
        wait_until(off_edges(fall_time + RING_RESET_NS + 0.002));
        set_ring_reset(1'b1);
        ring_release_edge = ring_edges;
        ring_rx.delete();
        repeat (first_ring_word) @(posedge ring_clk);
      end
      ring_rx.delete();
    endtask

    task automatic test_resets_transfer();
      logic [47:0] addr;
      logic [47:0] other;
      int          answer;
      bit          written;
      int          delivered;
      int          taken;
      int          count;

      start_up();
      traffic_rate = 70;
      populate(8);

      // ring reset: the core takes the command or it is lost
      taken = 0;
      delivered = 0;
      count = 24;
      for (int step = 0; step < count; step++) begin
        traffic_rate = 100;
        addr = fresh_address();
        locked[addr] = 1;
        set_args(addr, 48'd1000 + step);
        command_with_reset(command_word(CMD_INSERT, random_below(4), 0, 0, 0),
                           0.3 + 1.0 * step + 0.5 * random_below(1000) / 1000.0, 1'b0, written);
        if (written) delivered++;
        enumerate(random_below(64));

        // a second command tells whether the core took the first
        other = fresh_address();
        locked[other] = 1;
        set_args(other, 48'd5000 + step);
        issue(command_word(CMD_INSERT, random_below(4), 0, 0, 0), answer);
        traffic_rate = 80;
        if (answer == WRITE_REFUSED) begin
          taken++;
          wait_status(1000);
          if (model.status_op != CMD_INSERT || model.status_code != ST_OK) fail("bench scenario: held status");
          note_known(addr);
          issue(command_word(CMD_INSERT, random_below(4), 0, 0, 0), answer);
          if (answer != WRITE_ACCEPTED) fail("command refused after the held status was read");
        end
        wait_status(1000);
        note_known(other);
        locked.delete(addr);
        locked.delete(other);
        lookup(addr, random_below(4), random48());
        lookup(other, random_below(4), random48());
      end
      $display("ring reset during a command: written %0d and taken by the core %0d of %0d times", delivered, taken, count);
      if (delivered == count || taken == 0 || taken == delivered) fail("bench scenario: the steps did not span the transfer");

      // core reset: CORE_RESET at every stage, and the next command is taken
      for (int step = 0; step < 10; step++) begin
        traffic_rate = 100;
        addr = fresh_address();
        set_args(addr, 48'd7000 + step);
        command_with_reset(command_word(CMD_INSERT, random_below(4), 0, 0, 0),
                           0.3 + 2.0 * step + 0.5 * random_below(1000) / 1000.0, 1'b1, written);
        wait_core_ready();
        report_accept_window();
        traffic_rate = 60;
        wait_status(1000);
        if (model.status_code != ST_CORE_RESET) fail("bench scenario: no CORE_RESET status");
        command(CMD_ENABLE);
        answer = random_below(4);
        insert(addr, answer, 0, 48'd8000 + step, ST_OK);
        lookup(addr, answer, 48'd9000, DROP_ACCEPT);
      end
      repeat (200) @(posedge clk);
    endtask

    // ==========================================================================
    // Test: resets at their shortest, alone and together, from random states
    // ==========================================================================

    task automatic test_resets_min();
      int          order [3];
      int          kind;
      int          answer;
      int          swap;
      int          other;
      logic [47:0] addr;
      logic [15:0] status;
      logic [15:0] data;
      logic [5:0]  address;
      bit          held;

      // Synchronisers bypassed: requests are taken from P+1 and ring words
      // from Q, alone and together.
      traffic_rate = 100;
      both_resets_switching(1'b1);
      wait_core_ready();
      report_accept_window();
      ring_reset_pulse(RING_RESET_NS, 1'b0);
      address = random_below(64);
      data = random16();
      ring_drive(1'b1, {FRAME_ENUM, address, 8'h3C});
      ring_drive(1'b1, data);
      ring_drive(1'b0, random16());
      repeat (3) @(posedge ring_clk);
      if (ring_rx.size() != 2 || ring_rx[0] !== {FRAME_ENUM, address + 6'd1, 8'h3C} || ring_rx[1] !== data)
        fail("with test_mode at 1 the word at Q was not taken as a header");
      ring_rx.delete();
      model.enumerate(address);
      read_check(REG_NODE);
      core_reset_pulse(core_reset_length(), OUTCOME_CORE_RESET);
      wait_core_ready();
      report_accept_window();
      both_resets_switching(1'b0);
      wait_core_ready();
      report_accept_window();

      order[0] = 0;
      order[1] = 1;
      order[2] = 2;
      for (int i = 2; i > 0; i--) begin
        swap = random_below(i + 1);
        other = order[i];
        order[i] = order[swap];
        order[swap] = other;
      end

      start_up();
      traffic_rate = 70;
      populate(10);

      for (int round = 0; round < 3; round++) begin
        kind = order[round];

        // random traffic, a command in flight more often than not
        held = chance(60);
        traffic_rate = (kind == 0) ? 40 + random_below(61) : 100;
        drain();
        addr = '0;
        if (held) begin
          addr = fresh_address();
          locked[addr] = 1;
          set_args(addr, {32'd0, random16()});
          issue(command_word(CMD_INSERT, random_below(4), random_below(2), 0, 0), answer);
          if (answer != WRITE_ACCEPTED) fail("insert refused");
        end
        repeat (20 + random_below(200)) @(posedge clk);

        case (kind)
          0: begin
            $display("core reset alone, %0.2f ns", core_reset_length());
            core_reset_pulse(core_reset_length(), OUTCOME_EITHER);
            wait_core_ready();
            if (traffic_rate == 100) report_accept_window();
            if (held) wait_status(1000);
          end
          1: begin
            $display("ring reset alone, %0.2f ns", RING_RESET_NS);
            ring_reset_pulse(RING_RESET_NS);
            enumerate(random_below(64));
            if (held) begin
              // taken by the core before the reset: the status follows
              traffic_rate = 80;
              wait_status(1000);
              if (model.status_code != ST_OK) fail("bench scenario: held status");
              note_known(addr);
            end
            read_check(REG_NODE);
          end
          default: begin
            $display("both resets together at their shortest");
            both_resets(core_reset_length(), RING_RESET_NS);
            enumerate(random_below(64));
            wait_core_ready();
            report_accept_window();
            read_status(status);
          end
        endcase
        locked.delete(addr);

        // working again
        if (kind != 1) begin
          traffic_rate = 30;
          load_matrices();
          command(CMD_ENABLE);
        end
        traffic_rate = 70;
        populate(4);
        repeat (100) @(posedge clk);
      end
      settle();
      read_check(REG_ERRORS);
    endtask

    // ==========================================================================
    // Test: bypass of counter updates at every spacing (R1, R5)
    // ==========================================================================

    function automatic logic [1:0] current_key(logic [47:0] addr);
      entry_t entry;
      entry = entry_of(addr);
      return kc_model::slot_key(entry, int'(entry.state[2]));
    endfunction

    // two frames on one slot with the given spacing and packet number order
    task automatic frame_pair(input logic [47:0] addr, input logic [1:0] key_id, input int spacing,
                              input int relation, input bit idle_between);
      logic [47:0] counter;
      logic [47:0] first;
      logic [47:0] second;
      counter = slot_counter(addr, slot_of(addr, key_id));
      first = counter + 2 + random_below(5);
      case (relation)
        0:       second = first + 1 + random_below(3);
        1:       second = first;
        default: second = first - 1;
      endcase
      @(posedge clk);
      directed.push_back(request_slot(addr, key_id, first, DROP_ACCEPT));
      for (int i = 1; i < spacing; i++) directed.push_back(filler_slot(idle_between));
      directed.push_back(request_slot(addr, key_id, second, (relation == 0) ? DROP_ACCEPT : DROP_REPLAY));

      // the counter must not have moved backwards
      for (int i = 0; i < 10; i++) directed.push_back(filler_slot(idle_between));
      directed.push_back(request_slot(addr, key_id, first, DROP_REPLAY));
      while (directed.size() > 0) @(posedge clk);
    endtask

    task automatic test_bypass();
      logic [47:0] addr;
      logic [47:0] base [$];
      logic [47:0] value;
      logic [1:0]  key_id;
      slot_t       middle [$];
      slot_t       behind [$];

      start_up();
      traffic_rate = 60;
      populate(6);
      for (int i = 0; i < 6; i++) begin
        addr = fresh_address();
        reserve(addr);
        insert(addr, i % 4, 0, 48'd999);
        base.push_back(addr);
      end
      traffic_rate = 100;

      // R1: spacing 1 to 9, higher, equal and lower packet number
      for (int spacing = 1; spacing <= 9; spacing++) begin
        for (int relation = 0; relation < 3; relation++) begin
          addr = base[random_below(base.size())];
          frame_pair(addr, current_key(addr), spacing, relation, chance(30));
        end
      end

      // bursts of frames on two slots, idle gaps at random
      for (int burst = 0; burst < 12; burst++) begin
        @(posedge clk);
        for (int i = 0; i < 24; i++) begin
          addr = base[random_below(2)];
          key_id = current_key(addr);
          value = slot_counter(addr, slot_of(addr, key_id)) + random_below(6);
          value = value - 2;
          if (chance(20)) directed.push_back(filler_slot(1));
          directed.push_back(request_slot(addr, key_id, value));
        end
        while (directed.size() > 0) @(posedge clk);
      end

      // unsigned compare at the top of the range
      addr = base[2];
      key_id = current_key(addr);
      insert(addr, key_id, 0, 48'h7FFF_FFFF_FFFF);
      lookup(addr, key_id, 48'h8000_0000_0000, DROP_ACCEPT);
      lookup(addr, key_id, 48'h7FFF_FFFF_FFFF, DROP_REPLAY);
      insert(addr, key_id, 0, 48'hFFFF_FFFF_FFFE);
      lookup(addr, key_id, 48'hFFFF_FFFF_FFFF, DROP_ACCEPT);
      lookup(addr, key_id, 48'h0, DROP_REPLAY);
      lookup(addr, key_id, 48'hFFFF_FFFF_FFFF, DROP_REPLAY);

      // R1 right after an install: the rekey's counter, then two frames
      for (int spacing = 1; spacing <= 9; spacing++) begin
        addr = base[3 + spacing % 3];
        key_id = current_key(addr);
        value = 48'd5000 * spacing;
        middle.delete();
        behind.delete();
        for (int i = 0; i < spacing % 3; i++) behind.push_back(filler_slot(0));
        behind.push_back(request_slot(addr, key_id, value + 10, DROP_ACCEPT));
        for (int i = 1; i < spacing; i++) behind.push_back(filler_slot(chance(30)));
        case (spacing % 3)
          0:       behind.push_back(request_slot(addr, key_id, value + 11, DROP_ACCEPT));
          1:       behind.push_back(request_slot(addr, key_id, value + 10, DROP_REPLAY));
          default: behind.push_back(request_slot(addr, key_id, value + 9, DROP_REPLAY));
        endcase
        behind.push_back(request_slot(addr, key_id, value, DROP_REPLAY));
        tight_command(CMD_INSERT, addr, key_id, 0, value, 24, middle, behind);
        lookup(addr, key_id, value + 10, DROP_REPLAY);
      end

      // R5: insert, then lookups 1 to 8 slots behind the write
      for (int distance = 1; distance <= 8; distance++) begin
        addr = fresh_address();
        reserve(addr);
        key_id = random_below(4);
        value = 48'd200 + distance;
        middle.delete();
        behind.delete();
        middle.push_back(request_slot(addr, key_id, value + 1, DROP_MISS));
        for (int i = 1; i < distance; i++) behind.push_back(filler_slot(chance(40)));
        behind.push_back(request_slot(addr, key_id, (distance % 2) ? value + 1 : value,
                                     (distance % 2) ? DROP_ACCEPT : DROP_REPLAY));
        behind.push_back(request_slot(addr, key_id, value + 1, (distance % 2) ? DROP_REPLAY : DROP_ACCEPT));
        tight_command(CMD_INSERT, addr, key_id, random_below(2), value, 20, middle, behind);
      end

      // a lookup in the slot just before the write still misses
      addr = fresh_address();
      reserve(addr);
      middle.delete();
      behind.delete();
      for (int i = 0; i < 19; i++) middle.push_back(filler_slot(0));
      middle.push_back(request_slot(addr, 1, 48'd50, DROP_MISS));
      behind.push_back(request_slot(addr, 1, 48'd50, DROP_ACCEPT));
      tight_command(CMD_INSERT, addr, 1, 0, 48'd40, 20, middle, behind);

      traffic_rate = 70;
      repeat (300) @(posedge clk);
      settle();
      read_check(REG_ERRORS);
    endtask

    // ==========================================================================
    // Test: rekey and promotion (R2, R6, C1)
    // ==========================================================================

    // every key ID: live slots replay at their counter, others have no key
    task automatic check_keys(input logic [47:0] addr);
      int slot;
      for (int k = 0; k < 4; k++) begin
        slot = slot_of(addr, k);
        if (slot >= 0)
          lookup(addr, k, slot_counter(addr, slot), DROP_REPLAY);
        else
          lookup(addr, k, random48(), DROP_NO_KEY);
      end
    endtask

    task automatic accept_frame(input logic [47:0] addr, input logic [1:0] key_id);
      int slot;
      slot = slot_of(addr, key_id);
      if (slot < 0) fail("bench scenario: no slot for the key");
      lookup(addr, key_id, slot_counter(addr, slot) + 1, DROP_ACCEPT);
    endtask

    task automatic expect_entry(input logic [47:0] addr, input logic [2:0] state, input int key0, input int key1);
      entry_t entry;
      entry = entry_of(addr);
      if (entry.state != state || (key0 >= 0 && entry.key0 != key0) || (key1 >= 0 && entry.key1 != key1))
        fail($sformatf("bench scenario: entry %h state %b keys %0d %0d, meant %b %0d %0d",
                       addr, entry.state, entry.key0, entry.key1, state, key0, key1));
      check_keys(addr);
    endtask

    // Key ID 0 current and key ID 1 new, then a frame accepted on the new
    // slot at full rate. Its promotion waits in the queue, because no idle
    // slot comes for the probe. The bench stays at full rate.
    task automatic hold_promotion(output logic [47:0] addr);
      addr = fresh_address();
      reserve(addr);
      drain();
      insert(addr, 0, 0, 48'd100, ST_OK);
      if (model.key_addr_reg[0] != 1'b0) fail("bench scenario: first key not in slot 0");
      insert(addr, 1, 0, 48'd100, ST_OK);
      if (model.key_addr_reg[0] != 1'b1) fail("bench scenario: second key not in slot 1");
      if (entry_of(addr).state != {1'b0, OTHER_NEW}) fail("bench scenario: second key not new");

      traffic_rate = 100;
      repeat (50) @(posedge clk);
      directed.push_back(request_slot(addr, 1, 48'd101, DROP_ACCEPT));
      while (directed.size() > 0) @(posedge clk);
      repeat (LATENCY + 2) @(posedge clk);
      if (model.promotions.size() != 1 || !promotion_waiting(addr))
        fail("bench scenario: promotion not queued");
    endtask

    // Commands that need no idle slot complete while the promotion waits.
    // DISABLE drops lkp_ready and empties the queue, so a rekey after the
    // next ENABLE still finds slot 1 new and replaces it.
    task automatic commands_past_promotion();
      logic [47:0] addr;
      logic [3:0]  opcodes [4];
      longint      idle_mark;
      int          answer;

      opcodes = '{CMD_ENABLE, CMD_CLEAR_ERRORS, 4'd9, CMD_DISABLE};
      hold_promotion(addr);
      idle_mark = idle_edges;
      repeat (100) @(posedge clk);
      foreach (opcodes[i]) begin
        issue(command_word(opcodes[i], 0, 0, 0, 0), answer);
        if (answer != WRITE_ACCEPTED) fail($sformatf("command %0d refused behind a promotion", opcodes[i]));
        wait_status(500);
        if (model.status_code != ((opcodes[i] < 4'd7) ? ST_OK : ST_BAD_OPCODE))
          fail($sformatf("bench scenario: command %0d status %0d", opcodes[i], model.status_code));
      end
      if (idle_edges != idle_mark) fail("bench scenario: idle slot during the commands");
      if (pins.lkp_ready !== 1'b0) fail("lkp_ready still 1 after DISABLE");
      if (model.promotions.size() != 0) fail("bench scenario: promotion kept through DISABLE");

      command(CMD_ENABLE);
      drain();
      insert(addr, 2, 0, 48'd300, ST_OK);
      if (model.key_addr_reg[0] != 1'b1) fail("bench scenario: rekey after DISABLE not in slot 1");
      expect_entry(addr, {1'b0, OTHER_NEW}, 0, 2);
    endtask

    // A rekey with a key ID in no live slot, written at full rate while a
    // promotion of the new slot 1 waits. Single idle slots follow, 0, 32,
    // 200, 400, 600 and 1000 cycles on. The rekey goes first and replaces
    // slot 1, and the promotion then finds another key ID there.
    task automatic rekey_behind_promotion(input logic [47:0] addr, input logic [1:0] key_id, input logic [47:0] pn);
      int answer;
      if (!promotion_waiting(addr)) fail("bench scenario: no promotion waiting for the rekey");
      set_args(addr, pn);
      issue(command_word(CMD_INSERT, key_id, 0, 0, 0), answer);
      if (answer != WRITE_ACCEPTED) fail("rekey refused behind a promotion");
      repeat (60) @(posedge clk);

      for (int i = 0; i <= 1000; i++) directed.push_back(filler_slot(i inside {0, 32, 200, 400, 600, 1000}));
      while (directed.size() > 0) @(posedge clk);
      repeat (LATENCY + 2) @(posedge clk);

      // The idle slots were enough for the rekey and the promotion, so the
      // queue is drained here, while the rekey still waits for its status.
      model.drain_promotions();
      check_model();
      wait_status(500);
      if (model.status_code != ST_OK || model.key_addr_reg[0] != 1'b1)
        fail("bench scenario: rekey behind a promotion not in slot 1");
      drain();
    endtask

    // K0 stays current, K2 is new and K1 is gone. The second rekey, behind
    // the promotion of K2, shows that slot 0 is still current.
    task automatic rekey_past_promotion();
      logic [47:0] addr;
      hold_promotion(addr);
      rekey_behind_promotion(addr, 2, 48'd200);
      expect_entry(addr, {1'b0, OTHER_NEW}, 0, 2);
      lookup(addr, 0, 48'd101, DROP_ACCEPT);
      lookup(addr, 1, 48'd102, DROP_NO_KEY);
      lookup(addr, 2, 48'd201, DROP_ACCEPT);
      rekey_behind_promotion(addr, 3, 48'd300);
      expect_entry(addr, {1'b0, OTHER_NEW}, 0, 3);
      traffic_rate = 60;
    endtask

    task automatic test_rekey();
      logic [47:0] addr;
      logic [47:0] old_entry;
      logic [47:0] new_entry;
      logic [47:0] entries [$];
      logic [1:0]  key_id;
      slot_t       middle [$];
      slot_t       behind [$];

      start_up();
      traffic_rate = 60;
      populate(10);
      addr = fresh_address();
      reserve(addr);

      // R6: a rekey that keeps key ID 0 rewrites the current slot
      insert(addr, 0, 0, 48'd100);
      insert(addr, 0, 1, 48'd200);
      if (model.key_addr_reg[0] != 1'b0) fail("bench scenario: R6 slot");
      lookup(addr, 0, 48'd150, DROP_REPLAY);
      lookup(addr, 0, 48'd201, DROP_ACCEPT);
      expect_entry(addr, 3'b001, 0, -1);

      // R2: old and new key frames through a rekey, the new key promoted
      for (int i = 0; i < 6; i++) begin
        middle.push_back(request_slot(addr, 0, 48'd300 + i, DROP_ACCEPT));
        middle.push_back(request_slot(addr, 1, 48'd1000 + i, DROP_NO_KEY));
      end
      behind.push_back(request_slot(addr, 1, 48'd999, DROP_REPLAY));
      behind.push_back(request_slot(addr, 0, 48'd306, DROP_ACCEPT));
      behind.push_back(request_slot(addr, 1, 48'd1001, DROP_ACCEPT));
      behind.push_back(request_slot(addr, 0, 48'd307, DROP_ACCEPT));
      behind.push_back(request_slot(addr, 1, 48'd1002, DROP_ACCEPT));
      tight_command(CMD_INSERT, addr, 1, 0, 48'd1000, 16, middle, behind);
      drain();
      expect_entry(addr, 3'b111, 0, 1);

      // late frames of the old key, last before the rekey, must not promote
      // slot 0 again
      for (int i = 0; i < 3; i++) lookup(addr, 1, 48'd1100 + i, DROP_ACCEPT);
      for (int i = 0; i < 3; i++) lookup(addr, 0, 48'd400 + i, DROP_ACCEPT);
      drain();
      expect_entry(addr, 3'b111, 0, 1);

      // second rekey replaces the old slot, the new key stays
      insert(addr, 2, 0, 48'd2000);
      if (model.key_addr_reg[0] != 1'b0) fail("bench scenario: R2 replaced slot");
      expect_entry(addr, 3'b110, 2, 1);
      accept_frame(addr, 1);

      // C1: a rekey back to the key ID of the old slot marks it new
      accept_frame(addr, 2);
      drain();
      expect_entry(addr, 3'b011, 2, 1);
      insert(addr, 1, 0, 48'd3000);
      expect_entry(addr, 3'b010, 2, 1);
      accept_frame(addr, 1);
      drain();
      expect_entry(addr, 3'b111, 2, 1);
      insert(addr, 3, 0, 48'd4000);
      expect_entry(addr, 3'b110, 3, 1);
      accept_frame(addr, 1);
      accept_frame(addr, 3);
      drain();
      expect_entry(addr, 3'b011, 3, 1);

      // rekey of a new slot, with its own key ID and with another one
      insert(addr, 0, 0, 48'd5000);
      expect_entry(addr, 3'b010, 3, 0);
      insert(addr, 0, 1, 48'd5100);
      expect_entry(addr, 3'b010, 3, 0);
      insert(addr, 2, 0, 48'd5200);
      expect_entry(addr, 3'b010, 3, 2);

      // random rekeys over a few entries
      entries.push_back(addr);
      for (int i = 0; i < 3; i++) begin
        reserve(known[i]);
        entries.push_back(known[i]);
      end
      traffic_rate = 70;
      for (int round = 0; round < 14; round++) begin
        addr = entries[random_below(entries.size())];
        key_id = random_below(4);
        drain();
        insert(addr, key_id, random_below(2), {32'd0, random16()});
        if (chance(70)) accept_frame(addr, key_id);
        if (chance(50)) begin
          addr = entries[random_below(entries.size())];
          key_id = random_below(4);
          if (slot_of(addr, key_id) >= 0) accept_frame(addr, key_id);
        end
        repeat (100) @(posedge clk);
      end
      drain();
      foreach (entries[i]) check_keys(entries[i]);

      // Frames on an old slot raise no promotion. At full rate the engine
      // gets no idle slot, so a request for a new slot behind many such
      // frames still finds room in the queue.
      traffic_rate = 60;
      old_entry = fresh_address();
      reserve(old_entry);
      insert(old_entry, 0, 0, 48'd10);
      insert(old_entry, 1, 0, 48'd20);
      accept_frame(old_entry, 1);
      drain();
      new_entry = fresh_address();
      reserve(new_entry);
      insert(new_entry, 2, 0, 48'd30);
      insert(new_entry, 3, 0, 48'd40);
      drain();
      traffic_rate = 100;
      @(posedge clk);
      for (int i = 0; i < 3 * PROMOTION_DEPTH; i++)
        directed.push_back(request_slot(old_entry, 0, 48'd100 + i, DROP_ACCEPT));
      directed.push_back(request_slot(new_entry, 3, 48'd41, DROP_ACCEPT));
      while (directed.size() > 0) @(posedge clk);
      repeat (LATENCY + 2) @(posedge clk);
      traffic_rate = 60;
      drain();
      expect_entry(old_entry, 3'b111, 0, 1);
      expect_entry(new_entry, 3'b111, 2, 3);

      // the rekey replaces the slot that is not current, which shows the promotion
      insert(new_entry, 0, 0, 48'd50);
      expect_entry(new_entry, 3'b110, 0, 3);

      // commands and a promotion that waits for an idle slot
      commands_past_promotion();
      rekey_past_promotion();
      settle();
      read_check(REG_ERRORS);
    endtask

    // ==========================================================================
    // Test: matrix writes (R3, R4)
    // ==========================================================================

    task automatic test_matrix();
      int          buckets [4];
      int          tuples [3][4];
      int          old_bucket [$];
      int          target [4];
      logic [47:0] addr;
      logic [47:0] placed [$];
      logic [47:0] moved [$];
      logic [47:0] kept [$];
      probe_t      found;
      int          answer;
      int          bank;
      int          blocker [4];
      logic [47:0] blocked [8];
      int          row;

      start_up();
      traffic_rate = 70;
      populate(16);

      // entries live in one way of all four banks on three bucket tuples
      for (int t = 0; t < 3; t++) begin
        empty_buckets(buckets);
        tuples[t] = buckets;
        for (int i = 0; i < 4; i++) begin
          addr = address_in(buckets);
          reserve(addr);
          insert(addr, random_below(4), random_below(2), {32'd0, random16()}, ST_OK);
          placed.push_back(addr);
        end
      end
      repeat (300) @(posedge clk);

      // a matrix write is refused while enabled, the table unchanged
      set_args(random48(), {model.args[5], model.args[4], model.args[3]});
      command(CMD_MATRIX, 0, 0, 1, 3);
      if (model.status_code != ST_NOT_READY) fail("bench scenario: matrix while enabled");
      foreach (placed[i]) lookup(placed[i], current_key(placed[i]), random48());

      // R4: a new matrix for bank 1 with entries live
      bank = 1;
      foreach (placed[i]) begin
        found = model.probe(placed[i]);
        if (found.bank == bank) begin
          moved.push_back(placed[i]);
          old_bucket.push_back(found.bucket[bank]);
        end
        else begin
          kept.push_back(placed[i]);
        end
      end
      if (moved.size() != 3) fail("bench scenario: entries not in bank 1");
      drain();
      command(CMD_DISABLE);
      traffic_rate = 100;
      set_args(random48() | 48'h1, {model.args[5], model.args[4], model.args[3]});

      // R3: an enable right behind the matrix write cannot overtake it
      issue(command_word(CMD_MATRIX, 0, 0, bank, 3), answer);
      if (answer != WRITE_ACCEPTED) fail("matrix write refused");
      issue(command_word(CMD_ENABLE, 0, 0, 0, 0), answer);
      if (answer != WRITE_REFUSED) fail("enable accepted behind a matrix write");
      repeat (100) @(posedge clk);
      if (pins.lkp_ready !== 1'b0) fail("table ready before the enable");
      directed.push_back(filler_slot(1));
      traffic_rate = 95;
      wait_status(800);
      if (model.status_code != ST_SWEPT) fail("bench scenario: matrix status");
      traffic_rate = 100;
      command(CMD_ENABLE);
      foreach (moved[i]) lookup(moved[i], random_below(4), random48(), DROP_MISS);
      foreach (kept[i]) begin
        addr = kept[i];
        lookup(addr, current_key(addr), slot_counter(addr, slot_of(addr, current_key(addr))), DROP_REPLAY);
      end

      // the old buckets of bank 1 are free: an address that the new matrix
      // puts there goes to bank 1, as the other banks hold one way each
      traffic_rate = 80;
      for (int t = 0; t < 3; t++) begin
        target = tuples[t];
        target[bank] = old_bucket[t];
        addr = address_in(target);
        reserve(addr);
        insert(addr, 3, 0, 48'd60, ST_OK);
        if (model.key_addr_reg != kc_model::make_key_addr(bank, old_bucket[t], 0, 0))
          fail("bench scenario: insert not in the swept bank");
        lookup(addr, 3, 48'd61, DROP_ACCEPT);
      end

      // entries of the swept bank: delete finds nothing, reinsert works
      foreach (moved[i]) delete_entry(moved[i], ST_NOT_FOUND);
      foreach (moved[i]) insert(moved[i], 1, 0, 48'd70, ST_OK);
      foreach (moved[i]) lookup(moved[i], 1, 48'd71, DROP_ACCEPT);
      foreach (kept[i]) begin
        if (i % 3 != 0) continue;
        delete_entry(kept[i], ST_OK);
        lookup(kept[i], 0, 48'd1, DROP_MISS);
        insert(kept[i], 2, 1, 48'd80, ST_OK);
        lookup(kept[i], 2, 48'd81, DROP_ACCEPT);
      end
      repeat (400) @(posedge clk);

      // a row written again with its own value clears every bucket
      traffic_rate = 0;
      fill_buckets(placed, blocker, blocked);
      drain();
      command(CMD_DISABLE);
      for (int b = 0; b < 4; b++) begin
        row = random_below(7);
        set_args(model.matrix[b][row], {model.args[5], model.args[4], model.args[3]});
        command(CMD_MATRIX, 0, 0, b, row);
        if (model.status_code != ST_SWEPT) fail("bench scenario: matrix status");
      end
      command(CMD_ENABLE);
      foreach (placed[i]) lookup(placed[i], random_below(4), random48(), DROP_MISS);
      traffic_rate = 70;
      populate(4);
      repeat (300) @(posedge clk);
      settle();
      read_check(REG_ERRORS);
    endtask

    // ==========================================================================
    // Test: uncorrectable and corrected errors (C4, R5)
    // ==========================================================================

    task automatic test_ecc();
      int          buckets [4];
      logic [47:0] damaged;
      logic [47:0] group [$];
      logic [47:0] addr;
      logic [47:0] value;
      slot_t       middle [$];
      slot_t       behind [$];
      probe_t      found;

      start_up();
      traffic_rate = 50;
      populate(8);

      // C4: five entries on one bucket tuple
      empty_buckets(buckets);
      for (int i = 0; i < 5; i++) begin
        addr = address_in(buckets);
        reserve(addr);
        insert(addr, 0, 0, 48'd10 + i, ST_OK);
        group.push_back(addr);
      end
      damaged = group[0];
      found = model.probe(damaged);
      if (found.bank != 0 || found.way != 0) fail("bench scenario: first entry not in bank 0 way 0");
      kc_fault_pkg::tag_fault[damaged] = 64'h0100_0000_0000_0100;
      lookup(damaged, 0, 48'd100, DROP_ECC);
      for (int i = 1; i < 5; i++) lookup(group[i], 0, 48'd100 + i, DROP_ACCEPT);
      addr = address_in(buckets);
      lookup(addr, 0, 48'd5, DROP_ECC);
      settle();
      read_check(REG_ERRORS);
      delete_entry(damaged, ST_NOT_FOUND);

      // an insert takes the damaged way as free
      addr = address_in(buckets);
      reserve(addr);
      insert(addr, 3, 0, 48'd55, ST_OK);
      if (model.key_addr_reg != kc_model::make_key_addr(0, buckets[0], 0, 0))
        fail("bench scenario: insert did not reuse the damaged way");
      lookup(addr, 3, 48'd56, DROP_ACCEPT);
      lookup(damaged, 0, 48'd100, DROP_MISS);
      kc_fault_pkg::tag_fault.delete();
      command(CMD_CLEAR_ERRORS);
      settle();
      read_check(REG_ERRORS);

      // corrected tag word
      kc_fault_pkg::tag_fault[group[2]] = 64'h0000_0000_0000_0020;
      lookup(group[2], 0, 48'd300, DROP_ACCEPT);
      lookup(group[1], 0, 48'd300, DROP_ACCEPT);
      delete_entry(group[2], ST_OK);
      kc_fault_pkg::tag_fault.delete();
      settle();
      read_check(REG_ERRORS);
      command(CMD_CLEAR_ERRORS);

      // uncorrectable counter, used and unused
      addr = group[3];
      value = 48'hC0FF_EE00_0001;
      insert(addr, 0, 0, value);
      kc_fault_pkg::counter_fault[value] = 64'h0000_0000_0003_0000;
      lookup(addr, 0, value + 1, DROP_ECC);
      lookup(addr, 0, value + 2, DROP_ECC);
      insert(addr, 2, 0, 48'd700);
      lookup(addr, 2, 48'd701, DROP_ACCEPT);
      settle();
      read_check(REG_ERRORS);
      command(CMD_CLEAR_ERRORS);
      lookup(addr, 2, 48'd702, DROP_ACCEPT);
      settle();
      read_check(REG_ERRORS);

      // R5: the stale counter is uncorrectable and the rekey's value bypasses it
      for (int distance = 1; distance <= 8; distance++) begin
        middle.delete();
        behind.delete();
        value = 48'hDEAD_0000_0000 + distance;
        insert(addr, 0, 0, value);
        kc_fault_pkg::counter_fault[value] = 64'h0000_0000_0000_0081;
        lookup(addr, 0, value + 1, DROP_ECC);
        for (int i = 1; i < distance; i++) behind.push_back(filler_slot(chance(50)));
        behind.push_back(request_slot(addr, 0, 48'd4000, DROP_REPLAY));
        behind.push_back(request_slot(addr, 0, 48'd4002, DROP_ACCEPT));
        behind.push_back(request_slot(addr, 0, 48'd4002, DROP_REPLAY));
        tight_command(CMD_INSERT, addr, 0, 0, 48'd4001, 20, middle, behind);
        kc_fault_pkg::counter_fault.delete(value);
      end
      command(CMD_CLEAR_ERRORS);

      // corrected counter
      value = 48'hBEEF_0000_0001;
      insert(group[4], 1, 0, value);
      kc_fault_pkg::counter_fault[value] = 64'h0000_0000_0000_0400;
      lookup(group[4], 1, value, DROP_REPLAY);
      lookup(group[4], 1, value + 1, DROP_ACCEPT);
      kc_fault_pkg::counter_fault.delete();
      settle();
      read_check(REG_ERRORS);
      command(CMD_CLEAR_ERRORS);

      // requests answered NOT_READY read no word
      drain();
      command(CMD_DISABLE);
      kc_fault_pkg::tag_fault[group[1]] = 64'h0000_0000_0000_0003;
      kc_fault_pkg::counter_fault[slot_counter(group[4], 1)] = 64'h0000_0000_0000_0005;
      lookup(group[1], 0, 48'd900, DROP_NOT_READY);
      lookup(group[4], 1, 48'd900, DROP_NOT_READY);
      lookup(address_in(buckets), 0, 48'd900, DROP_NOT_READY);
      settle();
      read_check(REG_ERRORS);
      kc_fault_pkg::tag_fault.delete();
      kc_fault_pkg::counter_fault.delete();
      command(CMD_ENABLE);
      traffic_rate = 70;
      repeat (300) @(posedge clk);
      settle();
      read_check(REG_ERRORS);

      // every bank, way and slot
      traffic_rate = 0;
      error_sweep();
      traffic_rate = 70;
      repeat (300) @(posedge clk);
      settle();
      read_check(REG_ERRORS);
    endtask

    // ==========================================================================
    // Test: ring registers, refusals and command status
    // ==========================================================================

    task automatic test_ring();
      logic [15:0] header;
      logic [15:0] got_header;
      logic [15:0] got_data;
      logic [15:0] status;
      logic [5:0]  address;
      logic [5:0]  stranger;
      logic [47:0] addr;
      logic [47:0] full [$];
      entry_t      entry;
      int          buckets [4];
      int          answer;
      int          got;

      traffic_rate = 30;

      // before enumeration the node answers nobody
      ring_frame({FRAME_READ, 6'd0, REG_ID}, 16'h1234, got_header, got_data, got);
      if (got != 2 || got_header !== {FRAME_READ, 6'd0, REG_ID} || got_data !== 16'h1234)
        fail("node answered before enumeration");
      ring_write(REG_ARG_ADDR, 16'hBEEF);

      address = 6'd63;
      enumerate(address);
      read_check(REG_NODE);
      read_check(REG_ARG_ADDR);
      read_check(REG_ID);
      for (int r = 8'h0C; r < 8'h10; r++) read_check(r);
      for (int i = 0; i < 6; i++) read_check(8'h10 + random_below(240));
      for (int i = 0; i < 6; i++) ring_write(REG_ARG_ADDR + i, random16());
      for (int i = 0; i < 6; i++) read_check(REG_ARG_ADDR + i);

      // frames for another node, and replies, pass unchanged
      stranger = address ^ 6'd5;
      header = {FRAME_WRITE, stranger, REG_ARG_PN};
      ring_frame(header, 16'h5555, got_header, got_data, got);
      if (got != 2 || got_header !== header || got_data !== 16'h5555) fail("WRITE to another node changed");
      header = {FRAME_READ, stranger, REG_ID};
      ring_frame(header, 16'h0F0F, got_header, got_data, got);
      if (got != 2 || got_header !== header || got_data !== 16'h0F0F) fail("READ to another node answered");
      header = {FRAME_READ_REPLY, address, REG_ID};
      ring_frame(header, 16'hA5A5, got_header, got_data, got);
      if (got != 2 || got_header !== header || got_data !== 16'hA5A5) fail("READ_REPLY changed");
      read_check(REG_ARG_PN);

      // a second enumeration moves the node
      enumerate(6'd17);
      header = {FRAME_READ, address, REG_ID};
      ring_frame(header, 16'h3C3C, got_header, got_data, got);
      if (got != 2 || got_header !== header || got_data !== 16'h3C3C) fail("old node address still answered");
      read_check(REG_NODE);

      // commands while disabled
      set_args(fresh_address(), 48'd9);
      command(CMD_INSERT, 1, 0);
      if (model.status_code != ST_NOT_READY) fail("bench scenario: insert while disabled");
      read_check(REG_CMD);
      command(CMD_DELETE);
      if (model.status_code != ST_NOT_READY) fail("bench scenario: delete while disabled");
      command(CMD_DISABLE);
      command(CMD_CLEAR_ERRORS);
      for (int opcode = 7; opcode < 16; opcode += 4) begin
        command(opcode, random_below(4), random_below(2), random_below(4), random_below(8));
        if (model.status_code != ST_BAD_OPCODE) fail("bench scenario: bad opcode");
      end
      set_args(48'h1234_5678_9ABC, 48'd9);
      command(CMD_MATRIX, 0, 0, 2, 7);
      if (model.status_code != ST_BAD_OPCODE) fail("bench scenario: matrix row 7");
      issue(command_word(CMD_NOP, 0, 0, 0, 0), answer);
      if (answer != WRITE_REFUSED) fail("NOP accepted");
      read_check(REG_CMD);
      read_status(status);

      // a write while the last status is unread is refused
      issue_quiet(command_word(CMD_CLEAR_ERRORS, 0, 0, 0, 0), answer);
      if (answer != WRITE_ACCEPTED) fail("command refused");
      repeat (300) @(posedge clk);
      issue(command_word(CMD_DISABLE, 0, 0, 0, 0), answer);
      if (answer != WRITE_REFUSED) fail("command accepted while a status was unread");
      read_check(REG_CMD);

      load_matrices(1'b1);
      command(CMD_ENABLE);
      command(CMD_ENABLE);
      read_status(status);
      command(CMD_MATRIX, 0, 0, 3, 7);
      if (model.status_code != ST_NOT_READY) fail("bench scenario: matrix row 7 while enabled");

      // refused while busy, then while the status is unread
      traffic_rate = 100;
      addr = fresh_address();
      reserve(addr);
      locked[addr] = 1;
      set_args(addr, 48'd123);
      issue(command_word(CMD_INSERT, 3, 1, 0, 0), answer);
      if (answer != WRITE_ACCEPTED) fail("insert refused");
      repeat (40) @(posedge clk);
      issue(command_word(CMD_DELETE, 0, 0, 0, 0), answer);
      if (answer != WRITE_REFUSED) fail("command accepted while busy");
      traffic_rate = 60;
      repeat (300) @(posedge clk);
      issue(command_word(CMD_DELETE, 0, 0, 0, 0), answer);
      if (answer != WRITE_REFUSED) fail("command accepted while a status was unread");
      if (model.pending) fail("bench scenario: insert status not back");
      read_check(REG_KEY_ADDR);
      locked.delete(addr);
      note_known(addr);
      lookup(addr, 3, 48'd124, DROP_ACCEPT);
      lookup(addr, 2, 48'd124, DROP_NO_KEY);

      // least-loaded order and a full set of buckets
      empty_buckets(buckets);
      for (int i = 0; i < 8; i++) begin
        addr = address_in(buckets);
        reserve(addr);
        insert(addr, random_below(4), random_below(2), 48'd10, ST_OK);
        if (model.key_addr_reg[10:9] != i % 4 || model.key_addr_reg[1] != i / 4)
          fail("bench scenario: least-loaded order");
        full.push_back(addr);
      end
      addr = address_in(buckets);
      reserve(addr);
      insert(addr, 0, 0, 48'd10, ST_TABLE_FULL);
      delete_entry(addr, ST_NOT_FOUND);
      foreach (full[i]) begin
        entry = entry_of(full[i]);
        lookup(full[i], entry.key0, 48'd11, DROP_ACCEPT);
      end
      delete_entry(full[5], ST_OK);
      insert(addr, 1, 0, 48'd20, ST_OK);
      if (model.key_addr_reg != kc_model::make_key_addr(1, buckets[1], 1, 0))
        fail("bench scenario: reinsert not in the freed way");
      lookup(addr, 1, 48'd21, DROP_ACCEPT);
      lookup(full[5], 0, 48'd21, DROP_MISS);

      // disable keeps the entries, enable brings them back
      drain();
      command(CMD_DISABLE);
      lookup(addr, 1, 48'd30, DROP_NOT_READY);
      command(CMD_ENABLE);
      lookup(addr, 1, 48'd30, DROP_ACCEPT);
      traffic_rate = 70;
      populate(6);
      repeat (300) @(posedge clk);
      settle();
      read_check(REG_ERRORS);
      read_status(status);
    endtask

    // ==========================================================================
    // Run
    // ==========================================================================

    task automatic run();
      logic [15:0] status;
      void'($value$plusargs("test=%s", test_name));
      if (!$value$plusargs("seed=%d", seed)) seed = 1;
      random_state = random_state ^ (64'(seed) * 64'h2545_F491_4F6C_DD1D);
      for (int i = 0; i < 8; i++) void'(random64());
      for (int i = 0; i < 4; i++) vendors[i] = random48();

      // both resets from the power-up state, each 20 clk and 4 ring_clk cycles
      #(0.1 + random_below(500) / 1000.0);
      both_resets(core_reset_length(), core_reset_length());
      monitor_on = 1;
      wait_core_ready();

      case (test_name)
        "workload":        test_workload();
        "resets_core":     test_resets_core();
        "resets_ring":     test_resets_ring();
        "resets_min":      test_resets_min();
        "resets_transfer": test_resets_transfer();
        "bypass":          test_bypass();
        "rekey":           test_rekey();
        "matrix":          test_matrix();
        "ecc":             test_ecc();
        "ring":            test_ring();
        default:      fail({"unknown test ", test_name});
      endcase

      // everything answered, nothing left running
      traffic_rate = 0;
      repeat (LATENCY + 4) @(posedge clk);
      if (expected.size() != 0) fail("requests left without a response");
      if (model.pending) fail("command left without a status");
      read_status(status);
      check_model();
      $display("FIGURE latency_cycles %0d", max_latency);
      $display("BENCH PASS");
      $finish;
    endtask

  endclass

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  initial begin
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    low_ns = period_ns - high_ns;
    clk_first_rise = low_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) phase_seed = 1;
    ring_first_rise = (((phase_seed * 7919) % 3989) + 7) / 1000.0 + RING_PERIOD_NS / 2.0;
    #(ring_first_rise - RING_PERIOD_NS / 2.0);
    forever begin
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
    end
  end

  // ==========================================================================
  // Processes
  // ==========================================================================

  kc_bench bench = new(pins);

  always @(posedge clk) bench.clock_rise();
  always @(negedge clk) begin
    bench.clock_fall();
    lkp_req_valid  = pins.lkp_req_valid;
    lkp_req_addr   = pins.lkp_req_addr;
    lkp_req_key_id = pins.lkp_req_key_id;
    lkp_req_pn     = pins.lkp_req_pn;
    lkp_req_group  = pins.lkp_req_group;
    lkp_req_tag    = pins.lkp_req_tag;
  end
  always @(posedge ring_clk) bench.ring_rise();
  always @(negedge ring_clk) bench.ring_fall();

  // input ports
  // The bench writes only its image of the inputs, and these processes copy
  // it to the ports in the same time step. Verilator does not reevaluate
  // netlist gates behind a port written through a virtual interface.
  always @(core_reset_change) rst_n = pins.rst_n;
  always @(ring_reset_change) ring_rst_n = pins.ring_rst_n;
  always @(mode_change) test_mode = pins.test_mode;

  always @(ring_word_change) begin
    ring_in_valid = pins.ring_in_valid;
    ring_in_data  = pins.ring_in_data;
  end

  initial bench.run();

endmodule
