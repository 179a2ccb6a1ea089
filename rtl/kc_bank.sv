// ---------------------------------------------------------------------------
// kc_bank.sv : key bank with hash, tag compare and counters
// ---------------------------------------------------------------------------
module kc_bank
  import kc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic [BANK_CHAINS-1:0]   scan_in,
  output logic [BANK_CHAINS-1:0]   scan_out,

  input  logic                     req_valid,
  input  logic [2:0]               req_op,
  input  logic                     req_sel,
  input  logic [ADDR_BITS-1:0]     req_addr,
  input  logic [1:0]               req_key_id,
  input  logic                     req_group,
  input  logic [WAY_BITS-1:0]      req_way,
  input  logic [ENTRY_BITS-1:0]    req_entry,
  input  logic [2:0]               req_row,

  output logic                     res_valid,
  output logic [2:0]               res_code,
  output logic [BUCKET_BITS-1:0]   res_bucket,
  output logic [WAY_BITS-1:0]      res_way,
  output logic [ENTRY_BITS-1:0]    res_entry,
  output logic [1:0]               res_slot_match,
  output logic [WAYS-1:0]          res_way_valid,
  output logic [WAYS-1:0]          res_way_ecc,
  output logic [1:0][PN_BITS-1:0]  res_counter,
  output logic [1:0]               res_counter_ecc,
  output logic                     res_corrected,

  input  logic                     wb_valid,
  input  logic [WAY_BITS-1:0]      wb_way,
  input  logic                     wb_slot,
  input  logic [BUCKET_BITS-1:0]   wb_bucket,
  input  logic [COUNTER_CODE_BITS-1:0] wb_word,
  output logic                     sweeping
);

  assign scan_out = '0;

  // -------------------------------------------------------------------------
  // Stage 3: input registers, hash, macro addresses and enables
  // -------------------------------------------------------------------------

  logic                      s3_valid;
  logic [2:0]                s3_op;
  logic                      s3_sel;
  logic [ADDR_BITS-1:0]      s3_addr;
  logic [1:0]                s3_key_id;
  logic [WAY_BITS-1:0]       s3_way;
  logic [ENTRY_BITS-1:0]     s3_entry;
  logic [2:0]                s3_row;

  always_ff @(posedge clk) begin
    if (!rst_n)
      s3_valid <= 1'b0;
    else
      s3_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    s3_op     <= req_op;
    s3_sel    <= req_sel;
    s3_addr   <= req_addr;
    s3_key_id <= req_key_id;
    s3_way    <= req_way;
    s3_entry  <= req_entry;
    s3_row    <= req_row;
  end

  // operation decode
  // The sweep owns the tag ports, so a slot that meets it reads and writes
  // nothing and comes back as a miss.
  logic s3_lookup;
  logic s3_read;
  logic s3_write;
  logic s3_matrix;

  assign s3_lookup = s3_valid && s3_op == OP_LOOKUP && !sweeping;
  assign s3_read   = s3_valid && (s3_op == OP_LOOKUP || s3_op == OP_PROBE) && !sweeping;
  assign s3_write  = s3_valid && s3_op == OP_WRITE && s3_sel && !sweeping;
  assign s3_matrix = s3_valid && s3_op == OP_MATRIX && s3_sel;

  // hash
  logic [BUCKET_BITS-1:0] s3_bucket;

  kc_bank_hash u_hash (
    .clk     (clk),
    .scan_en (scan_en),
    .write   (s3_matrix),
    .row     (s3_row),
    .address (s3_addr),
    .bucket  (s3_bucket)
  );

  // sweep
  // A reset sweep clears tags and counters. A matrix write clears the tags
  // only, and restarting a reset sweep keeps its counter part.
  logic                   sweep_counters;
  logic [BUCKET_BITS-1:0] sweep_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping       <= 1'b1;
      sweep_counters <= 1'b1;
      sweep_index    <= '0;
    end
    else if (s3_matrix) begin
      sweeping    <= 1'b1;
      sweep_index <= '0;
    end
    else if (sweeping) begin
      sweep_index <= sweep_index + BUCKET_BITS'(1);
      if (&sweep_index) begin
        sweeping       <= 1'b0;
        sweep_counters <= 1'b0;
      end
    end
  end

  // tag write word
  // The sweep's zero word is selected after the encoder, to keep the wide
  // fan-out of the sweep flag off the encoder trees.
  logic [TAG_DATA_BITS-1:0] s3_tag_data;
  logic [CHECK_BITS-1:0]    s3_tag_check;
  logic [WORD_BITS-1:0]     s3_tag_word;
  logic [BUCKET_BITS-1:0]   s3_tag_address;

  assign s3_tag_data = {s3_entry, s3_addr};

  kc_secded_enc #(
    .DATA (TAG_DATA_BITS)
  ) u_tag_enc (
    .data  (s3_tag_data),
    .check (s3_tag_check)
  );

  assign s3_tag_word    = sweeping ? '0 : {s3_tag_check, s3_tag_data};
  assign s3_tag_address = sweeping ? sweep_index : s3_bucket;

  // -------------------------------------------------------------------------
  // Stage 4: macro access, syndromes
  // -------------------------------------------------------------------------

  logic [WAYS-1:0][WORD_BITS-1:0]      s4_tag_word;
  logic [WAYS-1:0][1:0][WORD_BITS-1:0] s4_counter_word;

  // tag macros
  for (genvar w = 0; w < WAYS; w++) begin : g_tag
    logic write_way;

    assign write_way = s3_write && s3_way == WAY_BITS'(w);

    kc_tag_ram u_ram (
      .clk        (clk),
      .enable     (sweeping || s3_read || write_way),
      .write      (sweeping || write_way),
      .address    (s3_tag_address),
      .write_data (s3_tag_word),
      .read_data  (s4_tag_word[w])
    );
  end

  // counter macros
  // The write pins take the lookup unit's write-back registers directly, so
  // the write lands at edge 11 of the updating slot.
  logic [BUCKET_BITS-1:0] counter_write_address;
  logic [WORD_BITS-1:0]   counter_write_word;

  assign counter_write_address = sweep_counters ? sweep_index : wb_bucket;
  assign counter_write_word    = sweep_counters ? '0 : {{(WORD_BITS - COUNTER_CODE_BITS){1'b0}}, wb_word};

  for (genvar w = 0; w < WAYS; w++) begin : g_counter_way
    for (genvar s = 0; s < 2; s++) begin : g_counter_slot
      logic write_slot;

      assign write_slot = sweep_counters || (wb_valid && wb_way == WAY_BITS'(w) && wb_slot == 1'(s));

      kc_counter_ram u_ram (
        .clk           (clk),
        .read          (s3_lookup),
        .read_address  (s3_bucket),
        .read_data     (s4_counter_word[w][s]),
        .write         (write_slot),
        .write_address (counter_write_address),
        .write_data    (counter_write_word)
      );
    end
  end

  // stage 4 registers
  logic                   s4_valid;
  logic                   s4_read;
  logic                   s4_lookup;
  logic [ADDR_BITS-1:0]   s4_addr;
  logic [1:0]             s4_key_id;
  logic [BUCKET_BITS-1:0] s4_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid  <= 1'b0;
      s4_read   <= 1'b0;
      s4_lookup <= 1'b0;
    end
    else begin
      s4_valid  <= s3_valid;
      s4_read   <= s3_read;
      s4_lookup <= s3_lookup;
    end
  end

  always_ff @(posedge clk) begin
    s4_addr   <= s3_addr;
    s4_key_id <= s3_key_id;
    s4_bucket <= s3_bucket;
  end

  // syndromes
  logic [WAYS-1:0][CHECK_BITS-1:0]      s4_tag_syndrome;
  logic [WAYS-1:0][1:0][CHECK_BITS-1:0] s4_counter_syndrome;

  for (genvar w = 0; w < WAYS; w++) begin : g_syndrome
    kc_secded_syndrome #(
      .DATA (TAG_DATA_BITS)
    ) u_tag (
      .data     (s4_tag_word[w][TAG_DATA_BITS-1:0]),
      .check    (s4_tag_word[w][WORD_BITS-1:TAG_DATA_BITS]),
      .syndrome (s4_tag_syndrome[w])
    );

    for (genvar s = 0; s < 2; s++) begin : g_slot
      kc_secded_syndrome #(
        .DATA (PN_BITS)
      ) u_counter (
        .data     (s4_counter_word[w][s][PN_BITS-1:0]),
        .check    (s4_counter_word[w][s][PN_BITS+CHECK_BITS-1:PN_BITS]),
        .syndrome (s4_counter_syndrome[w][s])
      );
    end
  end

  // -------------------------------------------------------------------------
  // Stage 5: correction, address compare, key ID match
  // -------------------------------------------------------------------------

  logic                   s5_valid;
  logic                   s5_read;
  logic                   s5_lookup;
  logic [ADDR_BITS-1:0]   s5_addr;
  logic [1:0]             s5_key_id;
  logic [BUCKET_BITS-1:0] s5_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s5_valid  <= 1'b0;
      s5_read   <= 1'b0;
      s5_lookup <= 1'b0;
    end
    else begin
      s5_valid  <= s4_valid;
      s5_read   <= s4_read;
      s5_lookup <= s4_lookup;
    end
  end

  always_ff @(posedge clk) begin
    s5_addr   <= s4_addr;
    s5_key_id <= s4_key_id;
    s5_bucket <= s4_bucket;
  end

  // read data, clocked only for slots that read the macros
  logic s5_tag_clk;
  logic s5_counter_clk;

  kc_clock_gate u_gate_tag5 (
    .clk     (clk),
    .en      (s4_read),
    .test_en (scan_en),
    .gclk    (s5_tag_clk)
  );

  kc_clock_gate u_gate_counter5 (
    .clk     (clk),
    .en      (s4_lookup),
    .test_en (scan_en),
    .gclk    (s5_counter_clk)
  );

  logic [WAYS-1:0][TAG_DATA_BITS-1:0]   s5_tag_data;
  logic [WAYS-1:0][CHECK_BITS-1:0]      s5_tag_syndrome;
  logic [WAYS-1:0][1:0][PN_BITS-1:0]    s5_counter_data;
  logic [WAYS-1:0][1:0][CHECK_BITS-1:0] s5_counter_syndrome;

  always_ff @(posedge s5_tag_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      s5_tag_data[w]     <= s4_tag_word[w][TAG_DATA_BITS-1:0];
      s5_tag_syndrome[w] <= s4_tag_syndrome[w];
    end
  end

  always_ff @(posedge s5_counter_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      for (int s = 0; s < 2; s++) begin
        s5_counter_data[w][s]     <= s4_counter_word[w][s][PN_BITS-1:0];
        s5_counter_syndrome[w][s] <= s4_counter_syndrome[w][s];
      end
    end
  end

  // tag words
  logic [WAYS-1:0]                 s5_hit;
  logic [WAYS-1:0]                 s5_occupied;
  logic [WAYS-1:0]                 s5_tag_ecc;
  logic [WAYS-1:0]                 s5_tag_single;
  logic [WAYS-1:0][1:0]            s5_slot_match;
  logic [WAYS-1:0][ENTRY_BITS-1:0] s5_entry;

  for (genvar w = 0; w < WAYS; w++) begin : g_match
    kc_bank_tag_match u_match (
      .data            (s5_tag_data[w]),
      .syndrome        (s5_tag_syndrome[w]),
      .address         (s5_addr),
      .key_id          (s5_key_id),
      .hit             (s5_hit[w]),
      .occupied        (s5_occupied[w]),
      .uncorrectable   (s5_tag_ecc[w]),
      .corrected_error (s5_tag_single[w]),
      .slot_match      (s5_slot_match[w]),
      .entry           (s5_entry[w])
    );
  end

  // counter words
  logic [WAYS-1:0][1:0][PN_BITS-1:0] s5_counter;
  logic [WAYS-1:0][1:0]              s5_counter_ecc;
  logic [WAYS-1:0][1:0]              s5_counter_single;

  for (genvar w = 0; w < WAYS; w++) begin : g_correct_way
    for (genvar s = 0; s < 2; s++) begin : g_correct_slot
      kc_secded_correct #(
        .DATA (PN_BITS)
      ) u_correct (
        .data         (s5_counter_data[w][s]),
        .syndrome     (s5_counter_syndrome[w][s]),
        .corrected    (s5_counter[w][s]),
        .single_error (s5_counter_single[w][s]),
        .double_error (s5_counter_ecc[w][s])
      );
    end
  end

  // -------------------------------------------------------------------------
  // Stage 6: way select, result code
  // -------------------------------------------------------------------------

  logic                   s6_valid;
  logic                   s6_read;
  logic                   s6_lookup;
  logic [BUCKET_BITS-1:0] s6_bucket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s6_valid  <= 1'b0;
      s6_read   <= 1'b0;
      s6_lookup <= 1'b0;
    end
    else begin
      s6_valid  <= s5_valid;
      s6_read   <= s5_read;
      s6_lookup <= s5_lookup;
    end
  end

  always_ff @(posedge clk) begin
    s6_bucket <= s5_bucket;
  end

  // compare results, clocked only for slots that read the macros
  logic s6_tag_clk;
  logic s6_counter_clk;

  kc_clock_gate u_gate_tag6 (
    .clk     (clk),
    .en      (s5_read),
    .test_en (scan_en),
    .gclk    (s6_tag_clk)
  );

  kc_clock_gate u_gate_counter6 (
    .clk     (clk),
    .en      (s5_lookup),
    .test_en (scan_en),
    .gclk    (s6_counter_clk)
  );

  logic [WAYS-1:0]                   s6_hit;
  logic [WAYS-1:0]                   s6_occupied;
  logic [WAYS-1:0]                   s6_tag_ecc;
  logic [WAYS-1:0]                   s6_tag_single;
  logic [WAYS-1:0][1:0]              s6_slot_match;
  logic [WAYS-1:0][ENTRY_BITS-1:0]   s6_entry;
  logic [WAYS-1:0][1:0][PN_BITS-1:0] s6_counter;
  logic [WAYS-1:0][1:0]              s6_counter_ecc;
  logic [WAYS-1:0][1:0]              s6_counter_single;

  always_ff @(posedge s6_tag_clk) begin
    s6_hit        <= s5_hit;
    s6_occupied   <= s5_occupied;
    s6_tag_ecc    <= s5_tag_ecc;
    s6_tag_single <= s5_tag_single;
    s6_slot_match <= s5_slot_match;
    s6_entry      <= s5_entry;
  end

  always_ff @(posedge s6_counter_clk) begin
    s6_counter        <= s5_counter;
    s6_counter_ecc    <= s5_counter_ecc;
    s6_counter_single <= s5_counter_single;
  end

  // matching way, lowest index first
  logic                s6_found;
  logic [WAY_BITS-1:0] s6_way;

  always_comb begin
    s6_found = 1'b0;
    s6_way   = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (s6_hit[w]) begin
        s6_found = 1'b1;
        s6_way   = WAY_BITS'(w);
      end
    end
  end

  // result code
  // A slot that read no tag word (write, matrix, blocked by the sweep) gets
  // a miss, so the code never carries stale or unknown macro data.
  logic [2:0] s6_code;

  always_comb begin
    if (!s6_read)
      s6_code = DROP_MISS;
    else if (s6_found && |s6_slot_match[s6_way])
      s6_code = DROP_ACCEPT;
    else if (s6_found)
      s6_code = DROP_NO_KEY;
    else if (|s6_tag_ecc)
      s6_code = DROP_ECC;
    else
      s6_code = DROP_MISS;
  end

  // corrected error event
  logic s6_corrected;

  assign s6_corrected = (s6_read && |s6_tag_single) || (s6_lookup && s6_found && |s6_counter_single[s6_way]);

  // -------------------------------------------------------------------------
  // Stage 7: result registers
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n)
      res_valid <= 1'b0;
    else
      res_valid <= s6_valid;
  end

  always_ff @(posedge clk) begin
    res_code        <= s6_code;
    res_bucket      <= s6_bucket;
    res_way         <= s6_way;
    res_entry       <= s6_entry[s6_way];
    res_slot_match  <= s6_slot_match[s6_way];
    res_way_valid   <= s6_occupied;
    res_way_ecc     <= s6_tag_ecc;
    res_counter     <= s6_counter[s6_way];
    res_counter_ecc <= s6_counter_ecc[s6_way];
    res_corrected   <= s6_corrected;
  end

endmodule
