// ---------------------------------------------------------------------------
// kc_ref_model.sv : reference model of the key cache slice
// ---------------------------------------------------------------------------
package kc_ref_model;

  // ==========================================================================
  // Codes
  // ==========================================================================

  // drop reasons
  localparam logic [2:0] DROP_ACCEPT    = 3'd0;
  localparam logic [2:0] DROP_MISS      = 3'd1;
  localparam logic [2:0] DROP_NO_KEY    = 3'd2;
  localparam logic [2:0] DROP_REPLAY    = 3'd3;
  localparam logic [2:0] DROP_ECC       = 3'd4;
  localparam logic [2:0] DROP_NOT_READY = 3'd5;

  // entry state, other slot
  localparam logic [1:0] OTHER_EMPTY = 2'd1;
  localparam logic [1:0] OTHER_NEW   = 2'd2;
  localparam logic [1:0] OTHER_OLD   = 2'd3;

  // ring frame types
  localparam logic [1:0] FRAME_ENUM       = 2'd0;
  localparam logic [1:0] FRAME_WRITE      = 2'd1;
  localparam logic [1:0] FRAME_READ       = 2'd2;
  localparam logic [1:0] FRAME_READ_REPLY = 2'd3;

  // registers
  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_ARG_ADDR = 8'h01;
  localparam logic [7:0] REG_ARG_PN   = 8'h04;
  localparam logic [7:0] REG_CMD      = 8'h07;
  localparam logic [7:0] REG_STATUS   = 8'h08;
  localparam logic [7:0] REG_KEY_ADDR = 8'h09;
  localparam logic [7:0] REG_ERRORS   = 8'h0A;
  localparam logic [7:0] REG_NODE     = 8'h0B;
  localparam logic [15:0] ID_VALUE    = 16'h4B43;

  // commands
  localparam logic [3:0] CMD_NOP          = 4'd0;
  localparam logic [3:0] CMD_INSERT       = 4'd1;
  localparam logic [3:0] CMD_DELETE       = 4'd2;
  localparam logic [3:0] CMD_MATRIX       = 4'd3;
  localparam logic [3:0] CMD_ENABLE       = 4'd4;
  localparam logic [3:0] CMD_DISABLE      = 4'd5;
  localparam logic [3:0] CMD_CLEAR_ERRORS = 4'd6;

  // command status
  localparam logic [3:0] ST_NONE       = 4'd0;
  localparam logic [3:0] ST_OK         = 4'd1;
  localparam logic [3:0] ST_TABLE_FULL = 4'd2;
  localparam logic [3:0] ST_NOT_FOUND  = 4'd3;
  localparam logic [3:0] ST_NOT_READY  = 4'd4;
  localparam logic [3:0] ST_CORE_RESET = 4'd5;
  localparam logic [3:0] ST_BAD_OPCODE = 4'd6;
  localparam logic [3:0] ST_SWEPT      = 4'd7;

  // outcome of a command in flight
  localparam int OUTCOME_NORMAL     = 0;
  localparam int OUTCOME_CORE_RESET = 1;
  localparam int OUTCOME_EITHER     = 2;

  // answer to a CMD write
  localparam int WRITE_ACCEPTED = 0;
  localparam int WRITE_REFUSED  = 1;
  localparam int WRITE_UNKNOWN  = 2;

  // asynchronous status bits are not compared for this long after a change
  localparam real SETTLE_NS = 120.0;

  // a counter write this many slots back or fewer is still bypassed
  localparam int BYPASS_SLOTS = 7;

  // ==========================================================================
  // Types
  // ==========================================================================

  // tag word data bits 56:0
  typedef struct packed {
    logic        flag1;
    logic [1:0]  key1;
    logic        flag0;
    logic [1:0]  key0;
    logic [2:0]  state;
    logic [47:0] addr;
  } entry_t;

  typedef struct {
    logic [2:0]  drop;
    logic        hit;
    logic [10:0] key_addr;
    bit          counter_write;
    bit          promotes;
    bit          error_event;
    logic [2:0]  errors_set;
    int          bank;
    int          bucket;
    int          way;
    int          slot;
    logic [47:0] pn;
  } lookup_t;

  typedef struct {
    bit          found;
    int          bank;
    int          way;
    int          bucket [4];
    bit          way_valid [4][2];
    bit          way_ecc [4][2];
    bit          any_ecc;
    bit          corrected;
  } probe_t;

  typedef struct {
    logic [47:0] addr;
    logic [1:0]  key_id;
    int          bank;
    int          bucket;
    int          way;
    int          slot;
  } promotion_t;

  // a counter write and the value it replaced
  typedef struct {
    longint      slot;
    int          bank;
    int          bucket;
    int          way;
    int          index;
    logic [47:0] replaced;
  } counter_write_t;

  typedef struct {
    logic [3:0]  code;
    bit          key_addr_valid;
    logic [10:0] key_addr;
  } result_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class kc_model;

    // hash matrices
    logic [47:0] matrix [4][7];
    bit          matrix_known [4][7];

    // table
    entry_t      tags [4][128][2];
    logic [47:0] counters [4][128][2][2];
    longint      counter_slot [4][128][2][2];
    counter_write_t counter_writes [$];
    bit          enabled;
    real         enable_change_ns;

    // promotion requests not yet drained, duplicates included
    promotion_t  promotions [$];

    // sticky errors
    logic [2:0]  errors_set;
    real         errors_change_ns;

    // ring node
    bit          enumerated;
    logic [5:0]  node;
    logic [15:0] args [6];
    logic [15:0] cmd_word;
    logic [3:0]  status_code;
    logic [3:0]  status_op;
    logic [1:0]  status_seq;
    bit          status_new;
    bit          refused;
    bit          busy;
    logic [10:0] key_addr_reg;
    bit          key_addr_known;
    bit          core_in_reset;
    real         reset_change_ns;

    // command in flight
    bit          pending;
    bit          pending_held;
    logic [15:0] pending_cmd;
    logic [15:0] pending_args [6];
    bit          pending_done;
    result_t     pending_result;
    int          pending_outcome;
    bit          write_unknown;
    logic [15:0] write_unknown_cmd;

    // messages of the last failed check
    string       why;
    bit          internal_error;

    function new();
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 7; r++) begin
          matrix[b][r] = '0;
          matrix_known[b][r] = 0;
        end
      end
      clear_table();
      enabled = 0;
      enable_change_ns = 0.0;
      errors_set = '0;
      errors_change_ns = 0.0;
      core_in_reset = 1;
      reset_change_ns = 0.0;
      ring_reset_state();
      pending = 0;
      pending_held = 0;
      pending_done = 0;
      pending_outcome = OUTCOME_NORMAL;
      write_unknown = 0;
      internal_error = 0;
      why = "";
    endfunction

    // ------------------------------------------------------------------------
    // Table access
    // ------------------------------------------------------------------------

    function void clear_table();
      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 128; i++) begin
          for (int w = 0; w < 2; w++) begin
            tags[b][i][w] = '0;
            for (int s = 0; s < 2; s++) begin
              counters[b][i][w][s] = '0;
              counter_slot[b][i][w][s] = -1000;
            end
          end
        end
      end
      promotions.delete();
      counter_writes.delete();
    endfunction

    function logic [6:0] bucket_of(int bank, logic [47:0] addr);
      logic [6:0] result;
      for (int r = 0; r < 7; r++) begin
        result[r] = ^(matrix[bank][r] & addr);
      end
      return result;
    endfunction

    function bit matrices_known();
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 7; r++) begin
          if (!matrix_known[b][r]) return 0;
        end
      end
      return 1;
    endfunction

    static function bit state_valid(logic [2:0] state);
      return state[1:0] != 2'b00;
    endfunction

    static function bit slot_live(logic [2:0] state, int slot);
      if (!state_valid(state)) return 0;
      if (slot == int'(state[2])) return 1;
      return state[1:0] != OTHER_EMPTY;
    endfunction

    static function bit slot_is_new(logic [2:0] state, int slot);
      return state_valid(state) && slot != int'(state[2]) && state[1:0] == OTHER_NEW;
    endfunction

    static function logic [1:0] slot_key(entry_t entry, int slot);
      return (slot == 1) ? entry.key1 : entry.key0;
    endfunction

    static function logic [10:0] make_key_addr(int bank, int bucket, int way, int slot);
      logic [10:0] result;
      result[10:9] = bank[1:0];
      result[8:2]  = bucket[6:0];
      result[1]    = way[0];
      result[0]    = slot[0];
      return result;
    endfunction

    // ------------------------------------------------------------------------
    // Faults, as the memory models apply them
    // ------------------------------------------------------------------------

    static function int tag_fault_bits(logic [47:0] stored_addr);
      if (kc_fault_pkg::tag_fault.exists(stored_addr))
        return $countones(kc_fault_pkg::tag_fault[stored_addr]);
      return 0;
    endfunction

    static function int counter_fault_bits(logic [47:0] value);
      logic [63:0] mask;
      if (!kc_fault_pkg::counter_fault.exists(value)) return 0;
      mask = kc_fault_pkg::counter_fault[value];
      return $countones(mask[54:0]);
    endfunction

    // The macro word that a read in this slot returns. A write lands at its
    // edge 11 and a read samples at edge 4, so writes up to seven slots ahead
    // of the reader have not landed yet. Installs at an unknown slot count as
    // landed.
    function logic [47:0] macro_counter(int bank, int bucket, int way, int index, longint slot);
      logic [47:0] value;
      value = counters[bank][bucket][way][index];
      for (int i = counter_writes.size() - 1; i >= 0; i--) begin
        if (counter_writes[i].bank == bank && counter_writes[i].bucket == bucket &&
            counter_writes[i].way == way && counter_writes[i].index == index) begin
          if (counter_writes[i].slot < slot - BYPASS_SLOTS) break;
          value = counter_writes[i].replaced;
        end
      end
      return value;
    endfunction

    // ------------------------------------------------------------------------
    // Probe: the four buckets of an address
    // ------------------------------------------------------------------------

    function probe_t probe(logic [47:0] addr);
      probe_t result;
      entry_t entry;
      int     bits;
      result.found = 0;
      result.bank = 0;
      result.way = 0;
      result.any_ecc = 0;
      result.corrected = 0;
      for (int b = 0; b < 4; b++) begin
        result.bucket[b] = int'(bucket_of(b, addr));
        for (int w = 0; w < 2; w++) begin
          entry = tags[b][result.bucket[b]][w];
          bits = tag_fault_bits(entry.addr);
          result.way_ecc[b][w] = (bits >= 2);
          result.way_valid[b][w] = (bits < 2) && state_valid(entry.state);
          if (bits >= 2) result.any_ecc = 1;
          if (bits == 1) result.corrected = 1;
          if (result.way_valid[b][w] && entry.addr == addr) begin
            if (result.found) internal_error = 1;
            result.found = 1;
            result.bank = b;
            result.way = w;
          end
        end
      end
      return result;
    endfunction

    function bit contains(logic [47:0] addr);
      probe_t found;
      found = probe(addr);
      return found.found;
    endfunction

    // valid ways in the bucket of one bank
    function int occupancy(int bank, logic [47:0] addr);
      probe_t found;
      found = probe(addr);
      return int'(found.way_valid[bank][0]) + int'(found.way_valid[bank][1]);
    endfunction

    // ------------------------------------------------------------------------
    // Lookup
    // ------------------------------------------------------------------------

    // Outcome with the table enabled, without side effects.
    function lookup_t predict(longint slot, logic [47:0] addr, logic [1:0] key_id, logic [47:0] pn);
      lookup_t result;
      probe_t  found;
      entry_t  entry;
      int      pick;
      int      bits;
      logic [47:0] counter;
      bit      bypass;

      found = probe(addr);
      result.drop = DROP_MISS;
      result.error_event = 0;
      result.hit = 0;
      result.key_addr = '0;
      result.counter_write = 0;
      result.promotes = 0;
      result.errors_set = '0;
      result.bank = found.bank;
      result.way = found.way;
      result.bucket = found.bucket[found.bank];
      result.slot = 0;
      result.pn = pn;
      if (found.any_ecc) result.errors_set[0] = 1;
      if (found.corrected) result.errors_set[2] = 1;

      if (!found.found) begin
        result.drop = found.any_ecc ? DROP_ECC : DROP_MISS;
        result.error_event = (result.errors_set != 0);
        return result;
      end

      // Both counter words of the way that holds the entry are corrected, and
      // a single-bit error in either is reported, used or not.
      for (int s = 0; s < 2; s++) begin
        if (counter_fault_bits(macro_counter(found.bank, result.bucket, found.way, s, slot)) == 1)
          result.errors_set[2] = 1;
      end

      // slot pick by key ID
      entry = tags[found.bank][result.bucket][found.way];
      pick = -1;
      for (int s = 0; s < 2; s++) begin
        if (slot_live(entry.state, s) && slot_key(entry, s) == key_id) pick = s;
      end
      if (pick < 0) begin
        result.drop = DROP_NO_KEY;
        result.error_event = (result.errors_set != 0);
        return result;
      end
      result.slot = pick;

      // counter, with the bypass of recent writes
      counter = counters[found.bank][result.bucket][found.way][pick];
      bypass = counter_slot[found.bank][result.bucket][found.way][pick] >= slot - BYPASS_SLOTS;
      if (!bypass) begin
        bits = counter_fault_bits(counter);
        if (bits >= 2) begin
          result.drop = DROP_ECC;
          result.errors_set[1] = 1;
          result.error_event = 1;
          return result;
        end
      end

      result.hit = 1;
      result.key_addr = make_key_addr(found.bank, result.bucket, found.way, pick);
      if (pn > counter) begin
        result.drop = DROP_ACCEPT;
        result.counter_write = 1;
        result.promotes = slot_is_new(entry.state, pick);
      end
      else begin
        result.drop = DROP_REPLAY;
      end
      result.error_event = (result.errors_set != 0);
      return result;
    endfunction

    function void commit(longint slot, lookup_t result, real now_ns);
      promotion_t request;
      if (result.counter_write) write_counter(result.bank, result.bucket, result.way, result.slot, result.pn, slot);
      if (result.promotes) begin
        request.addr = tags[result.bank][result.bucket][result.way].addr;
        request.key_id = slot_key(tags[result.bank][result.bucket][result.way], result.slot);
        request.bank = result.bank;
        request.bucket = result.bucket;
        request.way = result.way;
        request.slot = result.slot;
        promotions.push_back(request);
      end
      if ((errors_set | result.errors_set) != errors_set)
        errors_change_ns = now_ns;
      errors_set |= result.errors_set;
    endfunction

    // ------------------------------------------------------------------------
    // Promotion
    // ------------------------------------------------------------------------

    // The install engine works through its queue in order when idle slots allow.
    // A command that the core has taken goes before every queued request whose
    // probe is not yet issued, so nothing is drained while a command waits. The
    // bench drains only once a command that it wrote has reached the core.
    function void drain_promotions();
      promotion_t request;
      entry_t     entry;
      if (pending && !pending_done) return;
      while (promotions.size() > 0) begin
        request = promotions.pop_front();
        entry = tags[request.bank][request.bucket][request.way];
        if (state_valid(entry.state) && entry.addr == request.addr &&
            slot_is_new(entry.state, request.slot) && slot_key(entry, request.slot) == request.key_id) begin
          entry.state = {request.slot[0], OTHER_OLD};
          tags[request.bank][request.bucket][request.way] = entry;
        end
      end
    endfunction

    function int promotions_outstanding();
      return promotions.size();
    endfunction

    // ------------------------------------------------------------------------
    // Install commands
    // ------------------------------------------------------------------------

    function result_t execute(logic [15:0] cmd, logic [15:0] arg [6], longint slot, real now_ns);
      result_t     result;
      probe_t      found;
      entry_t      entry;
      logic [3:0]  opcode;
      logic [1:0]  key_id;
      logic        group;
      int          bank;
      int          row;
      logic [47:0] addr;
      logic [47:0] pn;
      int          pick;
      int          best;
      int          count;
      int          way;
      int          bucket;

      opcode = cmd[3:0];
      key_id = cmd[5:4];
      group  = cmd[6];
      bank   = int'(cmd[8:7]);
      row    = int'(cmd[11:9]);
      addr   = {arg[2], arg[1], arg[0]};
      pn     = {arg[5], arg[4], arg[3]};
      result.code = ST_OK;
      result.key_addr_valid = 0;
      result.key_addr = '0;

      case (opcode)
        CMD_INSERT: begin
          if (!enabled) begin
            result.code = ST_NOT_READY;
            return result;
          end
          found = probe(addr);
          note_probe(found, now_ns);
          if (found.found) begin
            // rekey
            bucket = found.bucket[found.bank];
            entry = tags[found.bank][bucket][found.way];
            pick = -1;
            for (int s = 0; s < 2; s++) begin
              if (slot_live(entry.state, s) && slot_key(entry, s) == key_id) pick = s;
            end
            if (pick < 0) pick = entry.state[2] ? 0 : 1;
            if (pick == 0) begin
              entry.key0 = key_id;
              entry.flag0 = group;
            end
            else begin
              entry.key1 = key_id;
              entry.flag1 = group;
            end
            // A rewritten current slot makes a new other slot old, so that the
            // key installed last stays current.
            if (pick != int'(entry.state[2])) entry.state[1:0] = OTHER_NEW;
            else if (entry.state[1:0] == OTHER_NEW) entry.state[1:0] = OTHER_OLD;
            tags[found.bank][bucket][found.way] = entry;
            write_counter(found.bank, bucket, found.way, pick, pn, slot);
            result.key_addr_valid = 1;
            result.key_addr = make_key_addr(found.bank, bucket, found.way, pick);
          end
          else begin
            // least-loaded bank, lowest index on a tie
            best = -1;
            count = 3;
            for (int b = 0; b < 4; b++) begin
              if (int'(found.way_valid[b][0]) + int'(found.way_valid[b][1]) < count) begin
                count = int'(found.way_valid[b][0]) + int'(found.way_valid[b][1]);
                best = b;
              end
            end
            if (count >= 2) begin
              result.code = ST_TABLE_FULL;
              return result;
            end
            bucket = found.bucket[best];
            way = found.way_valid[best][0] ? 1 : 0;
            entry = '0;
            entry.addr = addr;
            entry.state = {1'b0, OTHER_EMPTY};
            entry.key0 = key_id;
            entry.flag0 = group;
            tags[best][bucket][way] = entry;
            write_counter(best, bucket, way, 0, pn, slot);
            result.key_addr_valid = 1;
            result.key_addr = make_key_addr(best, bucket, way, 0);
          end
        end

        CMD_DELETE: begin
          if (!enabled) begin
            result.code = ST_NOT_READY;
            return result;
          end
          found = probe(addr);
          note_probe(found, now_ns);
          if (!found.found) begin
            result.code = ST_NOT_FOUND;
            return result;
          end
          bucket = found.bucket[found.bank];
          tags[found.bank][bucket][found.way].state = 3'b000;
          result.key_addr_valid = 1;
          result.key_addr = make_key_addr(found.bank, bucket, found.way, 0);
        end

        CMD_MATRIX: begin
          if (enabled) begin
            result.code = ST_NOT_READY;
            return result;
          end
          if (row > 6) begin
            result.code = ST_BAD_OPCODE;
            return result;
          end
          matrix[bank][row] = addr;
          matrix_known[bank][row] = 1;
          for (int i = 0; i < 128; i++) begin
            tags[bank][i][0] = '0;
            tags[bank][i][1] = '0;
          end
          result.code = ST_SWEPT;
        end

        CMD_ENABLE: begin
          if (!matrices_known()) internal_error = 1;
          if (!enabled) enable_change_ns = now_ns;
          enabled = 1;
        end

        CMD_DISABLE: begin
          if (enabled) enable_change_ns = now_ns;
          enabled = 0;
          promotions.delete();
        end

        CMD_CLEAR_ERRORS: begin
          errors_set = '0;
          errors_change_ns = now_ns;
        end

        default: begin
          result.code = ST_BAD_OPCODE;
        end
      endcase
      return result;
    endfunction

    function void write_counter(int bank, int bucket, int way, int slot_index, logic [47:0] value, longint slot);
      counter_write_t record;
      record.slot = slot;
      record.bank = bank;
      record.bucket = bucket;
      record.way = way;
      record.index = slot_index;
      record.replaced = counters[bank][bucket][way][slot_index];
      counter_writes.push_back(record);
      while (counter_writes.size() > 0 && counter_writes[0].slot < slot - 4 * BYPASS_SLOTS)
        void'(counter_writes.pop_front());
      counters[bank][bucket][way][slot_index] = value;
      counter_slot[bank][bucket][way][slot_index] = slot;
    endfunction

    // The engine's probe reads the tag words, and no counter word.
    function void note_probe(probe_t found, real now_ns);
      logic [2:0] more;
      more = {found.corrected, 1'b0, found.any_ecc};
      if ((errors_set | more) != errors_set) errors_change_ns = now_ns;
      errors_set |= more;
    endfunction

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    // Core reset asserted: the table is swept after release. The matrix rows
    // are kept, except one that an interrupted MATRIX command may have written.
    function void core_reset_begin(int outcome, real now_ns);
      // the command may have run before the reset, on the table as it was
      if (pending && !pending_held && !pending_done && outcome == OUTCOME_EITHER) begin
        pending_result = execute(pending_cmd, pending_args, -1000, now_ns);
        pending_done = 1;
      end
      if (pending) pending_outcome = outcome;
      clear_table();
      if (enabled) enable_change_ns = now_ns;
      enabled = 0;
      errors_set = '0;
      errors_change_ns = now_ns;
      core_in_reset = 1;
      reset_change_ns = now_ns;
      if (pending && pending_cmd[3:0] == CMD_MATRIX && pending_cmd[11:9] < 7)
        matrix_known[pending_cmd[8:7]][pending_cmd[11:9]] = 0;
    endfunction

    // both sides reset: nothing is left to report
    function void drop_pending();
      pending = 0;
      pending_held = 0;
      pending_done = 0;
      write_unknown = 0;
    endfunction

    function void core_reset_end(real now_ns);
      core_in_reset = 0;
      reset_change_ns = now_ns;
    endfunction

    function void ring_reset_state();
      enumerated = 0;
      node = '0;
      for (int i = 0; i < 6; i++) args[i] = '0;
      cmd_word = '0;
      status_code = ST_NONE;
      status_op = '0;
      status_seq = '0;
      status_new = 0;
      refused = 0;
      busy = 0;
      key_addr_reg = '0;
      key_addr_known = 1;
    endfunction

    // Ring reset: a command the core has taken is held until the ring side
    // takes its status.
    function void ring_reset();
      ring_reset_state();
      if (pending) pending_held = 1;
      write_unknown = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Ring node registers
    // ------------------------------------------------------------------------

    function void enumerate(logic [5:0] address);
      enumerated = 1;
      node = address;
    endfunction

    function bit addressed(logic [5:0] address);
      return enumerated && address == node;
    endfunction

    function void reg_write(logic [7:0] offset, logic [15:0] value);
      if (offset >= REG_ARG_ADDR && offset < REG_CMD) args[offset - 1] = value;
    endfunction

    // CMD write: tells whether it is taken
    function int cmd_write(logic [15:0] value);
      cmd_word = value;
      if (value[3:0] == CMD_NOP || busy || status_new) begin
        refused = 1;
        return WRITE_REFUSED;
      end
      if (pending && pending_held) begin
        write_unknown = 1;
        write_unknown_cmd = value;
        return WRITE_UNKNOWN;
      end
      start_command(value);
      return WRITE_ACCEPTED;
    endfunction

    function void start_command(logic [15:0] value);
      refused = 0;
      busy = 1;
      pending = 1;
      pending_held = 0;
      pending_cmd = value;
      for (int i = 0; i < 6; i++) pending_args[i] = args[i];
      pending_done = 0;
      pending_outcome = core_in_reset ? OUTCOME_CORE_RESET : OUTCOME_NORMAL;
    endfunction

    // Tight schedule: the command is carried out in a known pipeline slot.
    function void execute_pending(longint slot, real now_ns);
      if (!pending || pending_done) begin
        internal_error = 1;
        return;
      end
      pending_result = execute(pending_cmd, pending_args, slot, now_ns);
      pending_done = 1;
    endfunction

    function logic [15:0] status_value();
      logic [15:0] value;
      value = '0;
      value[3:0]  = status_code;
      value[7:4]  = status_op;
      value[9:8]  = status_seq;
      value[10]   = busy;
      value[11]   = core_in_reset;
      value[12]   = refused;
      value[13]   = enabled;
      value[14]   = enabled && !core_in_reset;
      value[15]   = status_new;
      return value;
    endfunction

    function logic [15:0] status_mask(real now_ns);
      logic [15:0] mask;
      mask = 16'hFFFF;
      if (now_ns - enable_change_ns < SETTLE_NS || now_ns - reset_change_ns < SETTLE_NS) begin
        mask[13] = 0;
        mask[14] = 0;
      end
      if (now_ns - reset_change_ns < SETTLE_NS) mask[11] = 0;
      if (pending && (pending_cmd[3:0] == CMD_ENABLE || pending_cmd[3:0] == CMD_DISABLE)) begin
        mask[13] = 0;
        mask[14] = 0;
      end
      return mask;
    endfunction

    // The status of the command in flight has arrived.
    function bit finish_command(logic [3:0] seen_code, real now_ns);
      result_t result;
      bit      good;
      good = 1;
      if (pending_outcome == OUTCOME_CORE_RESET) begin
        result.code = ST_CORE_RESET;
        result.key_addr_valid = 0;
        result.key_addr = '0;
      end
      else if (pending_outcome == OUTCOME_EITHER && seen_code == ST_CORE_RESET) begin
        result.code = ST_CORE_RESET;
        result.key_addr_valid = 0;
        result.key_addr = '0;
      end
      else if (pending_done) begin
        result = pending_result;
      end
      else if (pending_outcome == OUTCOME_EITHER) begin
        // the command ran before the core reset, whose sweep undoes it
        result.code = seen_code;
        result.key_addr_valid = 0;
        result.key_addr = '0;
      end
      else begin
        result = execute(pending_cmd, pending_args, -1000, now_ns);
      end
      if (result.code != seen_code) good = 0;
      status_code = result.code;
      status_op = pending_cmd[3:0];
      status_seq = pending_cmd[15:14];
      status_new = 1;
      busy = 0;
      key_addr_reg = result.key_addr_valid ? result.key_addr : 11'd0;
      key_addr_known = 1;
      pending = 0;
      pending_held = 0;
      pending_done = 0;
      return good;
    endfunction

    // STATUS read: compares the value seen and applies the side effects of
    // the read. Returns 0 with a reason in why on a mismatch.
    function bit status_read(logic [15:0] seen, real now_ns);
      logic [15:0] expected;
      logic [15:0] mask;
      bit          good;
      good = 1;
      why = "";

      // a CMD write whose acceptance depended on the core
      if (write_unknown) begin
        write_unknown = 0;
        if (seen[12]) begin
          refused = 1;
        end
        else begin
          // not refused: the core never took the held command
          pending = 0;
          pending_held = 0;
          start_command(write_unknown_cmd);
        end
      end

      if (pending && seen[15] && !status_new) begin
        if (!finish_command(seen[3:0], now_ns)) begin
          good = 0;
          why = $sformatf("status code %0d, expected %0d", seen[3:0], status_code);
        end
      end

      expected = status_value();
      mask = status_mask(now_ns);
      if (((expected ^ seen) & mask) != 0) begin
        good = 0;
        why = $sformatf("%s STATUS %h, expected %h (mask %h)", why, seen, expected, mask);
      end
      status_new = 0;
      refused = 0;
      return good;
    endfunction

    // Expected register value and the bits that are compared.
    function void reg_expect(logic [7:0] offset, real now_ns, output logic [15:0] value, output logic [15:0] mask);
      value = '0;
      mask = 16'hFFFF;
      case (offset)
        REG_ID:       value = ID_VALUE;
        8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06:
                      value = args[offset - 1];
        REG_CMD:      value = cmd_word;
        REG_KEY_ADDR: begin
          value = {5'd0, key_addr_reg};
          if (!key_addr_known) mask = '0;
        end
        REG_ERRORS: begin
          value = {13'd0, errors_set};
          if (now_ns - errors_change_ns < SETTLE_NS) mask[2:0] = 3'b000;
        end
        REG_NODE:     value = {enumerated, 9'd0, node};
        default:      value = '0;
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Address search by solving the hash equations over GF(2)
    // ------------------------------------------------------------------------

    // An address whose bucket in each bank with wanted[b] set is bucket[b]. The
    // free bits come from fill. Returns 0 if no address exists.
    function bit solve_address(bit wanted [4], int bucket [4], logic [47:0] fill, output logic [47:0] addr);
      logic [47:0] rows [28];
      bit          rhs [28];
      int          pivot [28];
      int          count;
      int          rank;
      int          found;
      logic [47:0] temp_row;
      bit          temp_rhs;
      logic [47:0] pivot_mask;

      count = 0;
      for (int b = 0; b < 4; b++) begin
        if (wanted[b]) begin
          for (int r = 0; r < 7; r++) begin
            rows[count] = matrix[b][r];
            rhs[count] = bucket[b][r];
            count++;
          end
        end
      end

      // reduced row echelon form
      rank = 0;
      for (int column = 0; column < 48 && rank < count; column++) begin
        found = -1;
        for (int i = rank; i < count; i++) begin
          if (found < 0 && rows[i][column]) found = i;
        end
        if (found >= 0) begin
          temp_row = rows[found];
          temp_rhs = rhs[found];
          rows[found] = rows[rank];
          rhs[found] = rhs[rank];
          rows[rank] = temp_row;
          rhs[rank] = temp_rhs;
          for (int i = 0; i < count; i++) begin
            if (i != rank && rows[i][column]) begin
              rows[i] ^= rows[rank];
              rhs[i] ^= rhs[rank];
            end
          end
          pivot[rank] = column;
          rank++;
        end
      end
      for (int i = rank; i < count; i++) begin
        if (rhs[i]) return 0;
      end

      // free bits from fill, pivot bits from the equations
      pivot_mask = '0;
      for (int i = 0; i < rank; i++) pivot_mask[pivot[i]] = 1;
      addr = fill & ~pivot_mask;
      for (int i = 0; i < rank; i++) begin
        addr[pivot[i]] = rhs[i] ^ (^(rows[i] & addr));
      end
      return 1;
    endfunction

  endclass

endpackage
