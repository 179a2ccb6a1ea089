// ---------------------------------------------------------------------------
// kc_slice.sv : key cache slice top level
// ---------------------------------------------------------------------------
module kc_slice
  import kc_pkg::*;
(
  input  logic                   clk,
  input  logic                   ring_clk,
  input  logic                   rst_n,
  input  logic                   ring_rst_n,

  // lookup request
  input  logic                   lkp_req_valid,
  input  logic [47:0]            lkp_req_addr,
  input  logic [1:0]             lkp_req_key_id,
  input  logic [47:0]            lkp_req_pn,
  input  logic                   lkp_req_group,
  input  logic [15:0]            lkp_req_tag,

  // lookup response
  output logic                   lkp_rsp_valid,
  output logic                   lkp_rsp_hit,
  output logic [2:0]             lkp_rsp_drop,
  output logic [10:0]            lkp_rsp_key_addr,
  output logic [15:0]            lkp_rsp_tag,
  output logic                   lkp_ready,

  // register ring
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,

  // test
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Reset synchronisers
  // ---------------------------------------------------------------------------

  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  kc_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_sync_n)
  );

  kc_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_rst_sync_n)
  );

  // ---------------------------------------------------------------------------
  // Nets between the units
  // ---------------------------------------------------------------------------

  logic             top_rst_n;
  logic [3:0]       bank_rst_n;
  logic             lookup_rst_n;

  // operation from the install engine
  logic             op_valid;
  logic [2:0]       op_code;
  logic [47:0]      op_addr;
  logic [1:0]       op_key_id;
  logic             op_group;
  logic [47:0]      op_pn;
  logic [1:0]       op_bank;
  logic             op_way;
  logic             op_slot;
  logic             op_init;
  logic [8:0]       op_entry;
  logic [2:0]       op_row;
  logic             op_taken;

  // table state
  logic             table_enable;
  logic [2:0]       table_errors;
  logic [3:0]       bank_sweeping;

  // bank request copies
  logic [3:0]       bank_req_valid;
  logic [3:0][2:0]  bank_req_op;
  logic [3:0]       bank_req_sel;
  logic [3:0][47:0] bank_req_addr;
  logic [3:0][1:0]  bank_req_key_id;
  logic [3:0]       bank_req_group;
  logic [3:0]       bank_req_way;
  logic [3:0][8:0]  bank_req_entry;
  logic [3:0][2:0]  bank_req_row;

  // lookup request copy
  logic             lookup_req_valid;
  logic [2:0]       lookup_req_op;
  logic             lookup_req_not_ready;
  logic [47:0]      lookup_req_addr;
  logic [1:0]       lookup_req_key_id;
  logic [47:0]      lookup_req_pn;
  logic [15:0]      lookup_req_tag;
  logic [1:0]       lookup_req_bank;
  logic             lookup_req_way;
  logic             lookup_req_slot;
  logic             lookup_req_init;

  // bank results
  logic [3:0]           bank_res_valid;
  logic [3:0][2:0]      bank_res_code;
  logic [3:0][6:0]      bank_res_bucket;
  logic [3:0]           bank_res_way;
  logic [3:0][8:0]      bank_res_entry;
  logic [3:0][1:0]      bank_res_slot_match;
  logic [3:0][1:0]      bank_res_way_valid;
  logic [3:0][1:0]      bank_res_way_ecc;
  logic [3:0][1:0][47:0] bank_res_counter;
  logic [3:0][1:0]      bank_res_counter_ecc;
  logic [3:0]           bank_res_corrected;

  // counter write-back
  logic [3:0]       wb_valid;
  logic [3:0]       wb_way;
  logic [3:0]       wb_slot;
  logic [3:0][6:0]  wb_bucket;
  logic [3:0][54:0] wb_word;

  // response
  logic             rsp_valid;
  logic             rsp_hit;
  logic [2:0]       rsp_drop;
  logic [10:0]      rsp_key_addr;
  logic [15:0]      rsp_tag;

  // probe result
  logic             prb_valid;
  logic             prb_found;
  logic [1:0]       prb_bank;
  logic             prb_way;
  logic [8:0]       prb_entry;
  logic [3:0][6:0]  prb_bucket;
  logic [3:0][1:0]  prb_way_valid;
  logic [3:0][1:0]  prb_way_ecc;

  // promotion request
  logic             pro_valid;
  logic [47:0]      pro_addr;
  logic [1:0]       pro_key_id;
  logic [1:0]       pro_bank;
  logic             pro_way;
  logic             pro_slot;

  // error events
  logic             err_tag;
  logic             err_counter;
  logic             err_corrected;

  // command and status, core side
  logic             cmd_valid;
  logic [3:0]       cmd_opcode;
  logic [1:0]       cmd_key_id;
  logic             cmd_group;
  logic [1:0]       cmd_bank;
  logic [2:0]       cmd_row;
  logic [47:0]      cmd_addr;
  logic [47:0]      cmd_pn;
  logic             sts_valid;
  logic [3:0]       sts_code;
  logic [10:0]      sts_key_addr;

  // command and status, ring side
  logic             ring_cmd_start;
  logic [3:0]       ring_cmd_opcode;
  logic [1:0]       ring_cmd_key_id;
  logic             ring_cmd_group;
  logic [1:0]       ring_cmd_bank;
  logic [2:0]       ring_cmd_row;
  logic [1:0]       ring_cmd_seq;
  logic [47:0]      ring_arg_addr;
  logic [47:0]      ring_arg_pn;
  logic             ring_cmd_ready;
  logic             ring_busy;
  logic             ring_status_load;
  logic             ring_status_read;
  logic [3:0]       ring_status_code;
  logic [3:0]       ring_status_opcode;
  logic [1:0]       ring_status_seq;
  logic [10:0]      ring_status_key_addr;
  logic             ring_core_in_reset;
  logic             ring_core_enabled;
  logic             ring_core_ready;
  logic [2:0]       ring_core_errors;

  // ---------------------------------------------------------------------------
  // Lookup interface
  // ---------------------------------------------------------------------------

  kc_iface u_iface (
    .clk                  (clk),
    .rst_sync_n           (core_rst_sync_n),
    .top_rst_n            (top_rst_n),
    .bank_rst_n           (bank_rst_n),
    .lookup_rst_n         (lookup_rst_n),
    .lkp_req_valid        (lkp_req_valid),
    .lkp_req_addr         (lkp_req_addr),
    .lkp_req_key_id       (lkp_req_key_id),
    .lkp_req_pn           (lkp_req_pn),
    .lkp_req_group        (lkp_req_group),
    .lkp_req_tag          (lkp_req_tag),
    .lkp_rsp_valid        (lkp_rsp_valid),
    .lkp_rsp_hit          (lkp_rsp_hit),
    .lkp_rsp_drop         (lkp_rsp_drop),
    .lkp_rsp_key_addr     (lkp_rsp_key_addr),
    .lkp_rsp_tag          (lkp_rsp_tag),
    .lkp_ready            (lkp_ready),
    .table_enable         (table_enable),
    .bank_sweeping        (bank_sweeping),
    .op_valid             (op_valid),
    .op_code              (op_code),
    .op_addr              (op_addr),
    .op_key_id            (op_key_id),
    .op_group             (op_group),
    .op_pn                (op_pn),
    .op_bank              (op_bank),
    .op_way               (op_way),
    .op_slot              (op_slot),
    .op_init              (op_init),
    .op_entry             (op_entry),
    .op_row               (op_row),
    .op_taken             (op_taken),
    .bank_req_valid       (bank_req_valid),
    .bank_req_op          (bank_req_op),
    .bank_req_sel         (bank_req_sel),
    .bank_req_addr        (bank_req_addr),
    .bank_req_key_id      (bank_req_key_id),
    .bank_req_group       (bank_req_group),
    .bank_req_way         (bank_req_way),
    .bank_req_entry       (bank_req_entry),
    .bank_req_row         (bank_req_row),
    .lookup_req_valid     (lookup_req_valid),
    .lookup_req_op        (lookup_req_op),
    .lookup_req_not_ready (lookup_req_not_ready),
    .lookup_req_addr      (lookup_req_addr),
    .lookup_req_key_id    (lookup_req_key_id),
    .lookup_req_pn        (lookup_req_pn),
    .lookup_req_tag       (lookup_req_tag),
    .lookup_req_bank      (lookup_req_bank),
    .lookup_req_way       (lookup_req_way),
    .lookup_req_slot      (lookup_req_slot),
    .lookup_req_init      (lookup_req_init),
    .rsp_valid            (rsp_valid),
    .rsp_hit              (rsp_hit),
    .rsp_drop             (rsp_drop),
    .rsp_key_addr         (rsp_key_addr),
    .rsp_tag              (rsp_tag)
  );

  // ---------------------------------------------------------------------------
  // Install engine
  // ---------------------------------------------------------------------------

  kc_install u_install (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .cmd_valid     (cmd_valid),
    .cmd_opcode    (cmd_opcode),
    .cmd_key_id    (cmd_key_id),
    .cmd_group     (cmd_group),
    .cmd_bank      (cmd_bank),
    .cmd_row       (cmd_row),
    .cmd_addr      (cmd_addr),
    .cmd_pn        (cmd_pn),
    .sts_valid     (sts_valid),
    .sts_code      (sts_code),
    .sts_key_addr  (sts_key_addr),
    .table_enable  (table_enable),
    .errors        (table_errors),
    .bank_sweeping (bank_sweeping),
    .op_valid      (op_valid),
    .op_code       (op_code),
    .op_addr       (op_addr),
    .op_key_id     (op_key_id),
    .op_group      (op_group),
    .op_pn         (op_pn),
    .op_bank       (op_bank),
    .op_way        (op_way),
    .op_slot       (op_slot),
    .op_init       (op_init),
    .op_entry      (op_entry),
    .op_row        (op_row),
    .op_taken      (op_taken),
    .prb_valid     (prb_valid),
    .prb_found     (prb_found),
    .prb_bank      (prb_bank),
    .prb_way       (prb_way),
    .prb_entry     (prb_entry),
    .prb_bucket    (prb_bucket),
    .prb_way_valid (prb_way_valid),
    .prb_way_ecc   (prb_way_ecc),
    .pro_valid     (pro_valid),
    .pro_addr      (pro_addr),
    .pro_key_id    (pro_key_id),
    .pro_bank      (pro_bank),
    .pro_way       (pro_way),
    .pro_slot      (pro_slot),
    .err_tag       (err_tag),
    .err_counter   (err_counter),
    .err_corrected (err_corrected)
  );

  // ---------------------------------------------------------------------------
  // Ring node and handshake
  // ---------------------------------------------------------------------------

  kc_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_sync_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .cmd_start       (ring_cmd_start),
    .cmd_opcode      (ring_cmd_opcode),
    .cmd_key_id      (ring_cmd_key_id),
    .cmd_group       (ring_cmd_group),
    .cmd_bank        (ring_cmd_bank),
    .cmd_row         (ring_cmd_row),
    .cmd_seq         (ring_cmd_seq),
    .arg_addr        (ring_arg_addr),
    .arg_pn          (ring_arg_pn),
    .cmd_ready       (ring_cmd_ready),
    .cmd_busy        (ring_busy),
    .status_load     (ring_status_load),
    .status_read     (ring_status_read),
    .status_code     (ring_status_code),
    .status_opcode   (ring_status_opcode),
    .status_seq      (ring_status_seq),
    .status_key_addr (ring_status_key_addr),
    .core_in_reset   (ring_core_in_reset),
    .core_enabled    (ring_core_enabled),
    .core_ready      (ring_core_ready),
    .core_errors     (ring_core_errors)
  );

  kc_ring_sync u_ring_sync (
    .clk                  (clk),
    .rst_n                (top_rst_n),
    .core_cmd_valid       (cmd_valid),
    .core_cmd_opcode      (cmd_opcode),
    .core_cmd_key_id      (cmd_key_id),
    .core_cmd_group       (cmd_group),
    .core_cmd_bank        (cmd_bank),
    .core_cmd_row         (cmd_row),
    .core_cmd_addr        (cmd_addr),
    .core_cmd_pn          (cmd_pn),
    .core_sts_valid       (sts_valid),
    .core_sts_code        (sts_code),
    .core_sts_key_addr    (sts_key_addr),
    .core_enable          (table_enable),
    .core_ready           (lkp_ready),
    .core_errors          (table_errors),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_sync_n),
    .ring_cmd_start       (ring_cmd_start),
    .ring_cmd_opcode      (ring_cmd_opcode),
    .ring_cmd_key_id      (ring_cmd_key_id),
    .ring_cmd_group       (ring_cmd_group),
    .ring_cmd_bank        (ring_cmd_bank),
    .ring_cmd_row         (ring_cmd_row),
    .ring_cmd_seq         (ring_cmd_seq),
    .ring_arg_addr        (ring_arg_addr),
    .ring_arg_pn          (ring_arg_pn),
    .ring_cmd_ready       (ring_cmd_ready),
    .ring_busy            (ring_busy),
    .ring_status_read     (ring_status_read),
    .ring_status_load     (ring_status_load),
    .ring_status_code     (ring_status_code),
    .ring_status_opcode   (ring_status_opcode),
    .ring_status_seq      (ring_status_seq),
    .ring_status_key_addr (ring_status_key_addr),
    .ring_core_in_reset   (ring_core_in_reset),
    .ring_core_enabled    (ring_core_enabled),
    .ring_core_ready      (ring_core_ready),
    .ring_core_errors     (ring_core_errors)
  );

  // ---------------------------------------------------------------------------
  // Key banks
  // ---------------------------------------------------------------------------

  kc_bank u_bank0 (
    .clk             (clk),
    .rst_n           (bank_rst_n[0]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3:0]),
    .scan_out        (scan_out[3:0]),
    .req_valid       (bank_req_valid[0]),
    .req_op          (bank_req_op[0]),
    .req_sel         (bank_req_sel[0]),
    .req_addr        (bank_req_addr[0]),
    .req_key_id      (bank_req_key_id[0]),
    .req_group       (bank_req_group[0]),
    .req_way         (bank_req_way[0]),
    .req_entry       (bank_req_entry[0]),
    .req_row         (bank_req_row[0]),
    .res_valid       (bank_res_valid[0]),
    .res_code        (bank_res_code[0]),
    .res_bucket      (bank_res_bucket[0]),
    .res_way         (bank_res_way[0]),
    .res_entry       (bank_res_entry[0]),
    .res_slot_match  (bank_res_slot_match[0]),
    .res_way_valid   (bank_res_way_valid[0]),
    .res_way_ecc     (bank_res_way_ecc[0]),
    .res_counter     (bank_res_counter[0]),
    .res_counter_ecc (bank_res_counter_ecc[0]),
    .res_corrected   (bank_res_corrected[0]),
    .wb_valid        (wb_valid[0]),
    .wb_way          (wb_way[0]),
    .wb_slot         (wb_slot[0]),
    .wb_bucket       (wb_bucket[0]),
    .wb_word         (wb_word[0]),
    .sweeping        (bank_sweeping[0])
  );

  kc_bank u_bank1 (
    .clk             (clk),
    .rst_n           (bank_rst_n[1]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:4]),
    .scan_out        (scan_out[7:4]),
    .req_valid       (bank_req_valid[1]),
    .req_op          (bank_req_op[1]),
    .req_sel         (bank_req_sel[1]),
    .req_addr        (bank_req_addr[1]),
    .req_key_id      (bank_req_key_id[1]),
    .req_group       (bank_req_group[1]),
    .req_way         (bank_req_way[1]),
    .req_entry       (bank_req_entry[1]),
    .req_row         (bank_req_row[1]),
    .res_valid       (bank_res_valid[1]),
    .res_code        (bank_res_code[1]),
    .res_bucket      (bank_res_bucket[1]),
    .res_way         (bank_res_way[1]),
    .res_entry       (bank_res_entry[1]),
    .res_slot_match  (bank_res_slot_match[1]),
    .res_way_valid   (bank_res_way_valid[1]),
    .res_way_ecc     (bank_res_way_ecc[1]),
    .res_counter     (bank_res_counter[1]),
    .res_counter_ecc (bank_res_counter_ecc[1]),
    .res_corrected   (bank_res_corrected[1]),
    .wb_valid        (wb_valid[1]),
    .wb_way          (wb_way[1]),
    .wb_slot         (wb_slot[1]),
    .wb_bucket       (wb_bucket[1]),
    .wb_word         (wb_word[1]),
    .sweeping        (bank_sweeping[1])
  );

  kc_bank u_bank2 (
    .clk             (clk),
    .rst_n           (bank_rst_n[2]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[11:8]),
    .scan_out        (scan_out[11:8]),
    .req_valid       (bank_req_valid[2]),
    .req_op          (bank_req_op[2]),
    .req_sel         (bank_req_sel[2]),
    .req_addr        (bank_req_addr[2]),
    .req_key_id      (bank_req_key_id[2]),
    .req_group       (bank_req_group[2]),
    .req_way         (bank_req_way[2]),
    .req_entry       (bank_req_entry[2]),
    .req_row         (bank_req_row[2]),
    .res_valid       (bank_res_valid[2]),
    .res_code        (bank_res_code[2]),
    .res_bucket      (bank_res_bucket[2]),
    .res_way         (bank_res_way[2]),
    .res_entry       (bank_res_entry[2]),
    .res_slot_match  (bank_res_slot_match[2]),
    .res_way_valid   (bank_res_way_valid[2]),
    .res_way_ecc     (bank_res_way_ecc[2]),
    .res_counter     (bank_res_counter[2]),
    .res_counter_ecc (bank_res_counter_ecc[2]),
    .res_corrected   (bank_res_corrected[2]),
    .wb_valid        (wb_valid[2]),
    .wb_way          (wb_way[2]),
    .wb_slot         (wb_slot[2]),
    .wb_bucket       (wb_bucket[2]),
    .wb_word         (wb_word[2]),
    .sweeping        (bank_sweeping[2])
  );

  kc_bank u_bank3 (
    .clk             (clk),
    .rst_n           (bank_rst_n[3]),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:12]),
    .scan_out        (scan_out[15:12]),
    .req_valid       (bank_req_valid[3]),
    .req_op          (bank_req_op[3]),
    .req_sel         (bank_req_sel[3]),
    .req_addr        (bank_req_addr[3]),
    .req_key_id      (bank_req_key_id[3]),
    .req_group       (bank_req_group[3]),
    .req_way         (bank_req_way[3]),
    .req_entry       (bank_req_entry[3]),
    .req_row         (bank_req_row[3]),
    .res_valid       (bank_res_valid[3]),
    .res_code        (bank_res_code[3]),
    .res_bucket      (bank_res_bucket[3]),
    .res_way         (bank_res_way[3]),
    .res_entry       (bank_res_entry[3]),
    .res_slot_match  (bank_res_slot_match[3]),
    .res_way_valid   (bank_res_way_valid[3]),
    .res_way_ecc     (bank_res_way_ecc[3]),
    .res_counter     (bank_res_counter[3]),
    .res_counter_ecc (bank_res_counter_ecc[3]),
    .res_corrected   (bank_res_corrected[3]),
    .wb_valid        (wb_valid[3]),
    .wb_way          (wb_way[3]),
    .wb_slot         (wb_slot[3]),
    .wb_bucket       (wb_bucket[3]),
    .wb_word         (wb_word[3]),
    .sweeping        (bank_sweeping[3])
  );

  // ---------------------------------------------------------------------------
  // Lookup/replay unit
  // ---------------------------------------------------------------------------

  kc_lookup u_lookup (
    .clk                 (clk),
    .rst_n               (lookup_rst_n),
    .scan_en             (scan_en),
    .scan_in             (scan_in[21:16]),
    .scan_out            (scan_out[21:16]),
    .req_valid           (lookup_req_valid),
    .req_op              (lookup_req_op),
    .req_not_ready       (lookup_req_not_ready),
    .req_addr            (lookup_req_addr),
    .req_key_id          (lookup_req_key_id),
    .req_pn              (lookup_req_pn),
    .req_tag             (lookup_req_tag),
    .req_bank            (lookup_req_bank),
    .req_way             (lookup_req_way),
    .req_slot            (lookup_req_slot),
    .req_init            (lookup_req_init),
    .bank_res_valid      (bank_res_valid),
    .bank_res_code       (bank_res_code),
    .bank_res_bucket     (bank_res_bucket),
    .bank_res_way        (bank_res_way),
    .bank_res_entry      (bank_res_entry),
    .bank_res_slot_match (bank_res_slot_match),
    .bank_res_way_valid  (bank_res_way_valid),
    .bank_res_way_ecc    (bank_res_way_ecc),
    .bank_res_counter    (bank_res_counter),
    .bank_res_counter_ecc (bank_res_counter_ecc),
    .bank_res_corrected  (bank_res_corrected),
    .wb_valid            (wb_valid),
    .wb_way              (wb_way),
    .wb_slot             (wb_slot),
    .wb_bucket           (wb_bucket),
    .wb_word             (wb_word),
    .rsp_valid           (rsp_valid),
    .rsp_hit             (rsp_hit),
    .rsp_drop            (rsp_drop),
    .rsp_key_addr        (rsp_key_addr),
    .rsp_tag             (rsp_tag),
    .prb_valid           (prb_valid),
    .prb_found           (prb_found),
    .prb_bank            (prb_bank),
    .prb_way             (prb_way),
    .prb_entry           (prb_entry),
    .prb_bucket          (prb_bucket),
    .prb_way_valid       (prb_way_valid),
    .prb_way_ecc         (prb_way_ecc),
    .pro_valid           (pro_valid),
    .pro_addr            (pro_addr),
    .pro_key_id          (pro_key_id),
    .pro_bank            (pro_bank),
    .pro_way             (pro_way),
    .pro_slot            (pro_slot),
    .err_tag             (err_tag),
    .err_counter         (err_counter),
    .err_corrected       (err_corrected)
  );

  // ---------------------------------------------------------------------------
  // Top scan chains
  // ---------------------------------------------------------------------------

  // The four core chains and the ring chain of the top are stitched in layout.
  assign scan_out[SCAN_CHAINS-1:BANKS*BANK_CHAINS+LOOKUP_CHAINS] = '0;

endmodule
