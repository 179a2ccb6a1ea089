// ---------------------------------------------------------------------------
// kc_lookup.sv : bank merge, replay check and counter write-back
// ---------------------------------------------------------------------------
module kc_lookup (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic [5:0]             scan_in,
  output logic [5:0]             scan_out,

  // request fields
  input  logic                   req_valid,
  input  logic [2:0]             req_op,
  input  logic                   req_not_ready,
  input  logic [47:0]            req_addr,
  input  logic [1:0]             req_key_id,
  input  logic [47:0]            req_pn,
  input  logic [15:0]            req_tag,
  input  logic [1:0]             req_bank,
  input  logic                   req_way,
  input  logic                   req_slot,
  input  logic                   req_init,

  // bank results
  input  logic [3:0]             bank_res_valid,
  input  logic [3:0][2:0]        bank_res_code,
  input  logic [3:0][6:0]        bank_res_bucket,
  input  logic [3:0]             bank_res_way,
  input  logic [3:0][8:0]        bank_res_entry,
  input  logic [3:0][1:0]        bank_res_slot_match,
  input  logic [3:0][1:0]        bank_res_way_valid,
  input  logic [3:0][1:0]        bank_res_way_ecc,
  input  logic [3:0][1:0][47:0]  bank_res_counter,
  input  logic [3:0][1:0]        bank_res_counter_ecc,
  input  logic [3:0]             bank_res_corrected,

  // counter write-back
  output logic [3:0]             wb_valid,
  output logic [3:0]             wb_way,
  output logic [3:0]             wb_slot,
  output logic [3:0][6:0]        wb_bucket,
  output logic [3:0][54:0]       wb_word,

  // response
  output logic                   rsp_valid,
  output logic                   rsp_hit,
  output logic [2:0]             rsp_drop,
  output logic [10:0]            rsp_key_addr,
  output logic [15:0]            rsp_tag,

  // probe result
  output logic                   prb_valid,
  output logic                   prb_found,
  output logic [1:0]             prb_bank,
  output logic                   prb_way,
  output logic [8:0]             prb_entry,
  output logic [3:0][6:0]        prb_bucket,
  output logic [3:0][1:0]        prb_way_valid,
  output logic [3:0][1:0]        prb_way_ecc,

  // promotion request
  output logic                   pro_valid,
  output logic [47:0]            pro_addr,
  output logic [1:0]             pro_key_id,
  output logic [1:0]             pro_bank,
  output logic                   pro_way,
  output logic                   pro_slot,

  // error events
  output logic                   err_tag,
  output logic                   err_counter,
  output logic                   err_corrected
);

  import kc_pkg::*;

  localparam int KEY_BITS   = KEY_ADDR_BITS;
  localparam int SLOT_POS   = 0;
  localparam int WAY_POS    = 1;
  localparam int BUCKET_POS = WAY_POS + WAY_BITS;
  localparam int BANK_POS   = BUCKET_POS + BUCKET_BITS;
  localparam int LOCAL_BITS = BUCKET_BITS + WAY_BITS;
  localparam int CODE_BITS  = PN_BITS + CHECK_BITS;

  // ---------------------------------------------------------------------------
  // Stage clock gates
  // ---------------------------------------------------------------------------

  logic [10:3] stage_enable;
  logic [10:3] stage_clk;

  for (genvar k = 3; k <= 10; k++) begin : g_stage_gate
    kc_clock_gate u_gate (
      .clk     (clk),
      .en      (stage_enable[k]),
      .test_en (scan_en),
      .gclk    (stage_clk[k])
    );
  end

  // ---------------------------------------------------------------------------
  // Request delay, cycles 2 to 7
  // ---------------------------------------------------------------------------

  logic                          in_lookup;
  logic                          in_not_ready;
  logic                          in_probe;
  logic                          in_init;

  logic [7:3]                    pipe_lookup;
  logic [7:3]                    pipe_not_ready;
  logic [7:3]                    pipe_probe;
  logic [7:3]                    pipe_init;
  logic [7:3][ADDR_BITS-1:0]     pipe_addr;
  logic [7:3][1:0]               pipe_key_id;
  logic [7:3][PN_BITS-1:0]       pipe_pn;
  logic [7:3][TAG_BITS-1:0]      pipe_tag;
  logic [7:3][1:0]               pipe_bank;
  logic [7:3]                    pipe_way;
  logic [7:3]                    pipe_slot;

  // slot decode
  assign in_lookup    = req_valid & (req_op == OP_LOOKUP) & ~req_not_ready;
  assign in_not_ready = req_valid & (req_op == OP_LOOKUP) & req_not_ready;
  assign in_probe     = req_valid & (req_op == OP_PROBE);
  assign in_init      = req_valid & (req_op == OP_WRITE) & req_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_lookup    <= '0;
      pipe_not_ready <= '0;
      pipe_probe     <= '0;
      pipe_init      <= '0;
    end else begin
      pipe_lookup    <= {pipe_lookup[6:3], in_lookup};
      pipe_not_ready <= {pipe_not_ready[6:3], in_not_ready};
      pipe_probe     <= {pipe_probe[6:3], in_probe};
      pipe_init      <= {pipe_init[6:3], in_init};
    end
  end

  // The first stage is enabled by the raw valid, to keep logic off the port.
  assign stage_enable[3] = req_valid;

  for (genvar k = 4; k <= 8; k++) begin : g_pipe_enable
    assign stage_enable[k] = pipe_lookup[k-1] | pipe_not_ready[k-1] | pipe_probe[k-1] | pipe_init[k-1];
  end

  // request fields
  always_ff @(posedge stage_clk[3]) begin
    pipe_addr[3]   <= req_addr;
    pipe_key_id[3] <= req_key_id;
    pipe_pn[3]     <= req_pn;
    pipe_tag[3]    <= req_tag;
    pipe_bank[3]   <= req_bank;
    pipe_way[3]    <= req_way;
    pipe_slot[3]   <= req_slot;
  end

  for (genvar k = 4; k <= 7; k++) begin : g_pipe
    always_ff @(posedge stage_clk[k]) begin
      pipe_addr[k]   <= pipe_addr[k-1];
      pipe_key_id[k] <= pipe_key_id[k-1];
      pipe_pn[k]     <= pipe_pn[k-1];
      pipe_tag[k]    <= pipe_tag[k-1];
      pipe_bank[k]   <= pipe_bank[k-1];
      pipe_way[k]    <= pipe_way[k-1];
      pipe_slot[k]   <= pipe_slot[k-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 8 registers: request and bank results
  // ---------------------------------------------------------------------------

  logic                          s8_lookup;
  logic                          s8_not_ready;
  logic                          s8_probe;
  logic                          s8_init;
  logic [ADDR_BITS-1:0]          s8_addr;
  logic [1:0]                    s8_key_id;
  logic [PN_BITS-1:0]            s8_pn;
  logic [TAG_BITS-1:0]           s8_tag;
  logic [1:0]                    s8_bank;
  logic                          s8_way;
  logic                          s8_slot;

  logic [3:0]                    s8_res_valid;
  logic [3:0][2:0]               s8_res_code;
  logic [3:0][BUCKET_BITS-1:0]   s8_res_bucket;
  logic [3:0]                    s8_res_way;
  logic [3:0][ENTRY_BITS-1:0]    s8_res_entry;
  logic [3:0][1:0]               s8_res_slot_match;
  logic [3:0][1:0]               s8_res_way_valid;
  logic [3:0][1:0]               s8_res_way_ecc;
  logic [3:0][1:0][PN_BITS-1:0]  s8_res_counter;
  logic [3:0][1:0]               s8_res_counter_ecc;
  logic [3:0]                    s8_res_corrected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_lookup    <= 1'b0;
      s8_not_ready <= 1'b0;
      s8_probe     <= 1'b0;
      s8_init      <= 1'b0;
    end else begin
      s8_lookup    <= pipe_lookup[7];
      s8_not_ready <= pipe_not_ready[7];
      s8_probe     <= pipe_probe[7];
      s8_init      <= pipe_init[7];
    end
  end

  always_ff @(posedge stage_clk[8]) begin
    s8_addr            <= pipe_addr[7];
    s8_key_id          <= pipe_key_id[7];
    s8_pn              <= pipe_pn[7];
    s8_tag             <= pipe_tag[7];
    s8_bank            <= pipe_bank[7];
    s8_way             <= pipe_way[7];
    s8_slot            <= pipe_slot[7];
    s8_res_valid       <= bank_res_valid;
    s8_res_code        <= bank_res_code;
    s8_res_bucket      <= bank_res_bucket;
    s8_res_way         <= bank_res_way;
    s8_res_entry       <= bank_res_entry;
    s8_res_slot_match  <= bank_res_slot_match;
    s8_res_way_valid   <= bank_res_way_valid;
    s8_res_way_ecc     <= bank_res_way_ecc;
    s8_res_counter     <= bank_res_counter;
    s8_res_counter_ecc <= bank_res_counter_ecc;
    s8_res_corrected   <= bank_res_corrected;
  end

  // ---------------------------------------------------------------------------
  // Cycle 8: merge, slot pick, key-store address, table match
  // ---------------------------------------------------------------------------

  logic [3:0][2:0]               code;
  logic [3:0]                    found;
  logic [3:0]                    passed;
  logic [3:0]                    tag_failed;
  logic [3:0]                    located;
  logic [3:0]                    first_found;
  logic [3:0][1:0]               pick;
  logic [3:0][LOCAL_BITS-1:0]    bank_local;
  logic [1:0]                    hit_bank;
  logic [1:0]                    pass_bank;
  logic [1:0]                    probe_bank;
  logic [2:0]                    merged_code;
  logic                          hit_slot;
  logic [2:0]                    hit_state;
  logic                          slot_new;
  logic [KEY_BITS-1:0]           lookup_key_addr;
  logic [KEY_BITS-1:0]           init_key_addr;
  logic [PN_BITS-1:0]            bank_counter;
  logic                          bank_counter_ecc;
  logic                          table_hit;
  logic [PN_BITS-1:0]            table_value;
  logic                          ahead_match;

  // result codes, a bank without a result counts as a miss
  for (genvar b = 0; b < BANKS; b++) begin : g_code
    assign code[b]       = s8_res_valid[b] ? s8_res_code[b] : DROP_MISS;
    assign found[b]      = (code[b] == DROP_ACCEPT);
    assign passed[b]     = (code[b] != DROP_MISS) & (code[b] != DROP_ECC);
    assign tag_failed[b] = (code[b] == DROP_ECC);
    assign located[b]    = (code[b] == DROP_ACCEPT) | (code[b] == DROP_NO_KEY);
    assign bank_local[b] = {s8_res_bucket[b], s8_res_way[b]};
  end

  // lowest bank wins
  always_comb begin
    hit_bank   = '0;
    pass_bank  = '0;
    probe_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (found[b])
        hit_bank = 2'(b);
      if (passed[b])
        pass_bank = 2'(b);
      if (located[b])
        probe_bank = 2'(b);
    end
  end

  // merged drop reason
  always_comb begin
    if (|found)
      merged_code = DROP_ACCEPT;
    else if (|passed)
      merged_code = code[pass_bank];
    else if (|tag_failed)
      merged_code = DROP_ECC;
    else
      merged_code = DROP_MISS;
  end

  // One-hot pick of bank and slot, slot 1 first if a bank marks both. The
  // table match and the counter select use it in place of an encoded address.
  assign first_found[0] = found[0];

  for (genvar b = 1; b < BANKS; b++) begin : g_first
    assign first_found[b] = found[b] & ~(|found[b-1:0]);
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_pick
    assign pick[b][1] = first_found[b] & s8_res_slot_match[b][1];
    assign pick[b][0] = first_found[b] & s8_res_slot_match[b][0] & ~s8_res_slot_match[b][1];
  end

  always_comb begin
    bank_counter     = '0;
    bank_counter_ecc = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      for (int k = 0; k < 2; k++) begin
        bank_counter     = bank_counter | ({PN_BITS{pick[b][k]}} & s8_res_counter[b][k]);
        bank_counter_ecc = bank_counter_ecc | (pick[b][k] & s8_res_counter_ecc[b][k]);
      end
    end
  end

  // slot state
  assign hit_slot  = s8_res_slot_match[hit_bank][1];
  assign hit_state = s8_res_entry[hit_bank][2:0];
  assign slot_new  = (hit_state[1:0] == OTHER_NEW) & (hit_slot != hit_state[2]);

  // key-store addresses
  assign lookup_key_addr = {hit_bank, bank_local[hit_bank], hit_slot};
  assign init_key_addr   = {s8_bank, s8_res_bucket[s8_bank], s8_way, s8_slot};

  // ---------------------------------------------------------------------------
  // Stage 9 registers
  // ---------------------------------------------------------------------------

  logic                          s9_lookup;
  logic                          s9_not_ready;
  logic                          s9_probe;
  logic                          s9_init;
  logic                          s9_found;
  logic [2:0]                    s9_code;
  logic [KEY_BITS-1:0]           s9_key_addr;
  logic [1:0]                    s9_key_bank;
  logic [LOCAL_BITS-1:0]         s9_key_local;
  logic                          s9_key_slot;
  logic [PN_BITS-1:0]            s9_pn;
  logic [TAG_BITS-1:0]           s9_tag;
  logic [ADDR_BITS-1:0]          s9_addr;
  logic [1:0]                    s9_key_id;
  logic                          s9_slot_new;
  logic                          s9_counter_ecc;
  logic [PN_BITS-1:0]            s9_value;
  logic                          s9_table_hit;
  logic                          s9_ahead_match;
  logic                          s9_corrected;
  logic                          s9_located;
  logic [1:0]                    s9_probe_bank;
  logic                          s9_probe_way;
  logic [ENTRY_BITS-1:0]         s9_probe_entry;
  logic [3:0][BUCKET_BITS-1:0]   s9_bucket;
  logic [3:0][1:0]               s9_way_valid;
  logic [3:0][1:0]               s9_way_ecc;

  // The writer one ahead is in cycle 9 now, so only its address is compared
  // here, in the same way as a table entry. Whether it was accepted is known
  // in the next cycle.
  assign s9_key_bank  = s9_key_addr[BANK_POS +: 2];
  assign s9_key_local = s9_key_addr[WAY_POS +: LOCAL_BITS];
  assign s9_key_slot  = s9_key_addr[SLOT_POS];
  assign ahead_match  = (bank_local[s9_key_bank] == s9_key_local) & pick[s9_key_bank][s9_key_slot];

  assign stage_enable[9] = s8_lookup | s8_not_ready | s8_probe | s8_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_lookup    <= 1'b0;
      s9_not_ready <= 1'b0;
      s9_probe     <= 1'b0;
      s9_init      <= 1'b0;
    end else begin
      s9_lookup    <= s8_lookup;
      s9_not_ready <= s8_not_ready;
      s9_probe     <= s8_probe;
      s9_init      <= s8_init;
    end
  end

  always_ff @(posedge stage_clk[9]) begin
    s9_found       <= |found;
    s9_code        <= merged_code;
    s9_key_addr    <= s8_init ? init_key_addr : lookup_key_addr;
    s9_pn          <= s8_pn;
    s9_tag         <= s8_tag;
    s9_addr        <= s8_addr;
    s9_key_id      <= s8_key_id;
    s9_slot_new    <= slot_new;
    s9_counter_ecc <= bank_counter_ecc;
    s9_value       <= table_hit ? table_value : bank_counter;
    s9_table_hit   <= table_hit;
    s9_ahead_match <= ahead_match;
    s9_corrected   <= |(s8_res_valid & s8_res_corrected);
    s9_located     <= |located;
    s9_probe_bank  <= probe_bank;
    s9_probe_way   <= s8_res_way[probe_bank];
    s9_probe_entry <= s8_res_entry[probe_bank];
    s9_bucket      <= s8_res_bucket;
    s9_way_valid   <= s8_res_way_valid;
    s9_way_ecc     <= s8_res_way_ecc;
  end

  // ---------------------------------------------------------------------------
  // Cycle 9: bypass select and replay compare
  // ---------------------------------------------------------------------------

  logic                          head_valid;
  logic [PN_BITS-1:0]            head_value;
  logic                          ahead_hit;
  logic                          above_ahead;
  logic                          above_table;
  logic                          pn_above;
  logic                          macro_used;
  logic                          counter_failed;
  logic                          slot_hit;
  logic                          accept;
  logic                          table_load;
  logic                          table_enter;
  logic [2:0]                    drop;
  logic [CHECK_BITS-1:0]         check;

  // Both compares run from registers, and the late select picks one result.
  // This keeps the loop through the newest table entry to a few gates.
  assign ahead_hit   = s9_ahead_match & head_valid;
  assign above_ahead = (s9_pn > head_value);
  assign above_table = (s9_pn > s9_value);
  assign pn_above    = ahead_hit ? above_ahead : above_table;

  // counter error counts only when the macro value is used
  assign macro_used     = ~ahead_hit & ~s9_table_hit;
  assign counter_failed = s9_counter_ecc & macro_used;

  assign slot_hit    = s9_lookup & s9_found & ~counter_failed;
  assign accept      = slot_hit & pn_above;
  assign table_load  = (s9_lookup & s9_found) | s9_init;
  assign table_enter = accept | s9_init;

  always_comb begin
    if (s9_not_ready)
      drop = DROP_NOT_READY;
    else if (!s9_found)
      drop = s9_code;
    else if (counter_failed)
      drop = DROP_ECC;
    else if (pn_above)
      drop = DROP_ACCEPT;
    else
      drop = DROP_REPLAY;
  end

  // counter codeword
  kc_secded_enc #(
    .DATA (PN_BITS)
  ) u_counter_encode (
    .data  (s9_pn),
    .check (check)
  );

  // ---------------------------------------------------------------------------
  // Update table
  // ---------------------------------------------------------------------------

  kc_update_table #(
    .DEPTH      (7),
    .BANKS      (BANKS),
    .LOCAL_BITS (LOCAL_BITS),
    .VALUE_BITS (PN_BITS)
  ) u_update_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (scan_en),
    .load           (table_load),
    .enter          (table_enter),
    .enter_key_addr (s9_key_addr),
    .enter_value    (s9_pn),
    .match_local    (bank_local),
    .match_pick     (pick),
    .match_any      (table_hit),
    .match_value    (table_value),
    .head_valid     (head_valid),
    .head_value     (head_value)
  );

  // ---------------------------------------------------------------------------
  // Stage 10 registers
  // ---------------------------------------------------------------------------

  logic [3:0][CODE_BITS-1:0]     wb_code;

  assign stage_enable[10] = s9_lookup | s9_not_ready | s9_probe | s9_init;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid     <= 1'b0;
      wb_valid      <= '0;
      pro_valid     <= 1'b0;
      prb_valid     <= 1'b0;
      err_tag       <= 1'b0;
      err_counter   <= 1'b0;
      err_corrected <= 1'b0;
    end else begin
      rsp_valid     <= s9_lookup | s9_not_ready;
      for (int b = 0; b < BANKS; b++)
        wb_valid[b] <= table_enter & (s9_key_bank == 2'(b));
      pro_valid     <= accept & s9_slot_new;
      prb_valid     <= s9_probe;
      err_tag       <= (s9_lookup | s9_probe) & (|s9_way_ecc);
      err_counter   <= s9_lookup & s9_found & counter_failed;
      err_corrected <= (s9_lookup | s9_probe) & s9_corrected;
    end
  end

  // Hit and drop are reset and read zero between responses, so that they are
  // known after reset although the stage 9 data registers are not reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_hit  <= 1'b0;
      rsp_drop <= '0;
    end else begin
      rsp_hit  <= slot_hit;
      rsp_drop <= {3{s9_lookup | s9_not_ready}} & drop;
    end
  end

  // response
  always_ff @(posedge stage_clk[10]) begin
    rsp_key_addr <= slot_hit ? s9_key_addr : '0;
    rsp_tag      <= s9_tag;
  end

  // write-back, one copy beside each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_write_back
    always_ff @(posedge stage_clk[10]) begin
      wb_way[b]    <= s9_key_addr[WAY_POS];
      wb_slot[b]   <= s9_key_slot;
      wb_bucket[b] <= s9_key_addr[BUCKET_POS +: BUCKET_BITS];
      wb_code[b]   <= {check, s9_pn};
    end

    assign wb_word[b] = wb_code[b];
  end

  // promotion request
  always_ff @(posedge stage_clk[10]) begin
    pro_addr   <= s9_addr;
    pro_key_id <= s9_key_id;
    pro_bank   <= s9_key_bank;
    pro_way    <= s9_key_addr[WAY_POS];
    pro_slot   <= s9_key_slot;
  end

  // probe result
  always_ff @(posedge stage_clk[10]) begin
    prb_found     <= s9_located;
    prb_bank      <= s9_probe_bank;
    prb_way       <= s9_probe_way;
    prb_entry     <= s9_probe_entry;
    prb_bucket    <= s9_bucket;
    prb_way_valid <= s9_way_valid;
    prb_way_ecc   <= s9_way_ecc;
  end

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
