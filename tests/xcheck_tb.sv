// ---------------------------------------------------------------------------
// xcheck_tb.sv : control outputs known after a minimum reset
// ---------------------------------------------------------------------------
// One bench per level. Every register starts unknown, the reset is held for
// its minimum length, and each control output is then sampled at every
// falling clk edge for RUN_CYCLES cycles. A case may define the reset
// lengths ahead of this file.
`timescale 1ns / 1ps

// Power-up minimum of the Puku-KC Specification, section 6.3. A partition's
// reset follows the core reset through its synchroniser and one register,
// so it is held for as many clk cycles.
`ifndef XCHECK_RESET_CYCLES
`define XCHECK_RESET_CYCLES 20
`endif
`ifndef XCHECK_RING_RESET_CYCLES
`define XCHECK_RING_RESET_CYCLES 4
`endif

// ===========================================================================
// Unknown cycles by output
// ===========================================================================

package xcheck_pkg;

  localparam int RUN_CYCLES = 300;

  int unknown [string];
  int first   [string];

  function automatic void watch(string name, bit is_unknown, int cycle);
    if (!unknown.exists(name)) begin
      unknown[name] = 0;
      first[name]   = -1;
    end
    if (is_unknown) begin
      if (unknown[name] == 0)
        first[name] = cycle;
      unknown[name]++;
    end
  endfunction

  function automatic void report(string level);
    foreach (unknown[name])
      $display("XCHECK %s %s %0d %0d", level, name, unknown[name], first[name]);
    $display("XCHECK done %s %0d", level, RUN_CYCLES);
  endfunction

endpackage

// ===========================================================================
// Top level
// ===========================================================================

module xcheck_kc_slice_tb;
  import kc_pkg::*;
  import xcheck_pkg::*;

  logic                   clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   rst_n = `XCHECK_RESET_CYCLES == 0;
  logic                   ring_rst_n = `XCHECK_RING_RESET_CYCLES == 0;
  logic                   lkp_req_valid = 1'b0;
  logic [47:0]            lkp_req_addr = '0;
  logic [1:0]             lkp_req_key_id = '0;
  logic [47:0]            lkp_req_pn = '0;
  logic                   lkp_req_group = 1'b0;
  logic [15:0]            lkp_req_tag = '0;
  logic                   lkp_rsp_valid;
  logic                   lkp_rsp_hit;
  logic [2:0]             lkp_rsp_drop;
  logic [10:0]            lkp_rsp_key_addr;
  logic [15:0]            lkp_rsp_tag;
  logic                   lkp_ready;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic                   scan_en = 1'b0;
  logic                   test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  kc_slice dut (.*);

  always #0.4165 clk = ~clk;
  always #2 ring_clk = ~ring_clk;

  // ring words: enumerate, then read STATUS
  task automatic ring_word(logic [15:0] word);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = word;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
  endtask

  initial begin
    fork
      repeat (`XCHECK_RESET_CYCLES) @(posedge clk);
      repeat (`XCHECK_RING_RESET_CYCLES) @(posedge ring_clk);
    join
    @(negedge clk);
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;

    fork
      for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
        @(negedge clk);
        watch("lkp_rsp_valid",  $isunknown(lkp_rsp_valid),  cycle);
        watch("lkp_rsp_hit",    $isunknown(lkp_rsp_hit),    cycle);
        watch("lkp_rsp_drop",   $isunknown(lkp_rsp_drop),   cycle);
        watch("lkp_ready",      $isunknown(lkp_ready),      cycle);
        watch("ring_out_valid", $isunknown(ring_out_valid), cycle);
        lkp_req_valid = cycle >= 20 && cycle < 28;
        lkp_req_addr  = 48'h0000_5a5a_0000 + cycle;
        lkp_req_pn    = 48'd1000 + cycle;
        lkp_req_tag   = 16'(cycle);
      end
      begin
        repeat (10) @(negedge ring_clk);
        ring_word(16'h0000);
        ring_word(16'h0000);
        ring_word(16'h8008);
        ring_word(16'h0000);
      end
    join
    report("kc_slice");
    $finish;
  end
endmodule

// ===========================================================================
// Key bank
// ===========================================================================

module xcheck_kc_bank_tb;
  import kc_pkg::*;
  import xcheck_pkg::*;

  logic                         clk = 1'b0;
  logic                         rst_n = `XCHECK_RESET_CYCLES == 0;
  logic                         scan_en = 1'b0;
  logic [BANK_CHAINS-1:0]       scan_in = '0;
  logic [BANK_CHAINS-1:0]       scan_out;
  logic                         req_valid = 1'b0;
  logic [2:0]                   req_op = OP_LOOKUP;
  logic                         req_sel = 1'b0;
  logic [ADDR_BITS-1:0]         req_addr = '0;
  logic [1:0]                   req_key_id = '0;
  logic                         req_group = 1'b0;
  logic [WAY_BITS-1:0]          req_way = '0;
  logic [ENTRY_BITS-1:0]        req_entry = '0;
  logic [2:0]                   req_row = '0;
  logic                         res_valid;
  logic [2:0]                   res_code;
  logic [BUCKET_BITS-1:0]       res_bucket;
  logic [WAY_BITS-1:0]          res_way;
  logic [ENTRY_BITS-1:0]        res_entry;
  logic [1:0]                   res_slot_match;
  logic [WAYS-1:0]              res_way_valid;
  logic [WAYS-1:0]              res_way_ecc;
  logic [1:0][PN_BITS-1:0]      res_counter;
  logic [1:0]                   res_counter_ecc;
  logic                         res_corrected;
  logic                         wb_valid = 1'b0;
  logic [WAY_BITS-1:0]          wb_way = '0;
  logic                         wb_slot = 1'b0;
  logic [BUCKET_BITS-1:0]       wb_bucket = '0;
  logic [COUNTER_CODE_BITS-1:0] wb_word = '0;
  logic                         sweeping;

  kc_bank dut (.*);

  always #0.4165 clk = ~clk;

  // Lookups during the sweep and after it.
  initial begin
    repeat (`XCHECK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      watch("res_valid", $isunknown(res_valid), cycle);
      watch("res_code",  $isunknown(res_code),  cycle);
      watch("sweeping",  $isunknown(sweeping),  cycle);
      req_valid = (cycle >= 20 && cycle < 24) || (cycle >= 200 && cycle < 208);
      req_addr  = 48'h0000_5a5a_0000 + cycle;
    end
    report("kc_bank");
    $finish;
  end
endmodule

// ===========================================================================
// Lookup/replay
// ===========================================================================

module xcheck_kc_lookup_tb;
  import kc_pkg::*;
  import xcheck_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = `XCHECK_RESET_CYCLES == 0;
  logic                   scan_en = 1'b0;
  logic [5:0]             scan_in = '0;
  logic [5:0]             scan_out;
  logic                   req_valid = 1'b0;
  logic [2:0]             req_op = OP_LOOKUP;
  logic                   req_not_ready = 1'b0;
  logic [47:0]            req_addr = '0;
  logic [1:0]             req_key_id = '0;
  logic [47:0]            req_pn = '0;
  logic                   req_group = 1'b0;
  logic [15:0]            req_tag = '0;
  logic [1:0]             req_bank = '0;
  logic                   req_way = 1'b0;
  logic                   req_slot = 1'b0;
  logic                   req_init = 1'b0;
  logic [3:0]             bank_res_valid = '0;
  logic [3:0][2:0]        bank_res_code = '0;
  logic [3:0][6:0]        bank_res_bucket = '0;
  logic [3:0]             bank_res_way = '0;
  logic [3:0][8:0]        bank_res_entry = '0;
  logic [3:0][1:0]        bank_res_slot_match = '0;
  logic [3:0][1:0]        bank_res_way_valid = '0;
  logic [3:0][1:0]        bank_res_way_ecc = '0;
  logic [3:0][1:0][47:0]  bank_res_counter = '0;
  logic [3:0][1:0]        bank_res_counter_ecc = '0;
  logic [3:0]             bank_res_corrected = '0;
  logic [3:0]             wb_valid;
  logic [3:0]             wb_way;
  logic [3:0]             wb_slot;
  logic [3:0][6:0]        wb_bucket;
  logic [3:0][54:0]       wb_word;
  logic                   rsp_valid;
  logic                   rsp_hit;
  logic [2:0]             rsp_drop;
  logic [10:0]            rsp_key_addr;
  logic [15:0]            rsp_tag;
  logic                   prb_valid;
  logic                   prb_found;
  logic [1:0]             prb_bank;
  logic                   prb_way;
  logic [8:0]             prb_entry;
  logic [3:0][6:0]        prb_bucket;
  logic [3:0][1:0]        prb_way_valid;
  logic [3:0][1:0]        prb_way_ecc;
  logic                   pro_valid;
  logic [47:0]            pro_addr;
  logic [1:0]             pro_key_id;
  logic [1:0]             pro_bank;
  logic                   pro_way;
  logic                   pro_slot;
  logic                   err_tag;
  logic                   err_counter;
  logic                   err_corrected;

  kc_lookup dut (.*);

  always #0.4165 clk = ~clk;

  // NOT_READY lookups, then lookups that every bank misses five cycles
  // later, when the banks' results reach this partition.
  initial begin
    repeat (`XCHECK_RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    for (int cycle = 0; cycle < RUN_CYCLES; cycle++) begin
      @(negedge clk);
      watch("rsp_valid",     $isunknown(rsp_valid),     cycle);
      watch("rsp_hit",       $isunknown(rsp_hit),       cycle);
      watch("rsp_drop",      $isunknown(rsp_drop),      cycle);
      watch("wb_valid",      $isunknown(wb_valid),      cycle);
      watch("prb_valid",     $isunknown(prb_valid),     cycle);
      watch("pro_valid",     $isunknown(pro_valid),     cycle);
      watch("err_tag",       $isunknown(err_tag),       cycle);
      watch("err_counter",   $isunknown(err_counter),   cycle);
      watch("err_corrected", $isunknown(err_corrected), cycle);
      req_valid      = (cycle >= 20 && cycle < 24) || (cycle >= 40 && cycle < 44);
      req_not_ready  = cycle < 30;
      req_addr       = 48'h0000_5a5a_0000 + cycle;
      req_pn         = 48'd1000 + cycle;
      req_tag        = 16'(cycle);
      bank_res_valid = (cycle >= 45 && cycle < 49) ? 4'hf : 4'h0;
      bank_res_code  = {4{DROP_MISS}};
    end
    report("kc_lookup");
    $finish;
  end
endmodule
