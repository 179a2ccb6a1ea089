// ---------------------------------------------------------------------------
// kc_iface.sv : lookup port registers, install merge and fan-out
// ---------------------------------------------------------------------------
module kc_iface (
  input  logic              clk,
  input  logic              rst_sync_n,

  // distributed core reset
  output logic              top_rst_n,
  output logic [3:0]        bank_rst_n,
  output logic              lookup_rst_n,

  // lookup request ports
  input  logic              lkp_req_valid,
  input  logic [47:0]       lkp_req_addr,
  input  logic [1:0]        lkp_req_key_id,
  input  logic [47:0]       lkp_req_pn,
  input  logic              lkp_req_group,
  input  logic [15:0]       lkp_req_tag,

  // lookup response ports
  output logic              lkp_rsp_valid,
  output logic              lkp_rsp_hit,
  output logic [2:0]        lkp_rsp_drop,
  output logic [10:0]       lkp_rsp_key_addr,
  output logic [15:0]       lkp_rsp_tag,
  output logic              lkp_ready,

  // table state
  input  logic              table_enable,
  input  logic [3:0]        bank_sweeping,

  // install operation
  input  logic              op_valid,
  input  logic [2:0]        op_code,
  input  logic [47:0]       op_addr,
  input  logic [1:0]        op_key_id,
  input  logic              op_group,
  input  logic [47:0]       op_pn,
  input  logic [1:0]        op_bank,
  input  logic              op_way,
  input  logic              op_slot,
  input  logic              op_init,
  input  logic [8:0]        op_entry,
  input  logic [2:0]        op_row,
  output logic              op_taken,

  // request copies for the banks
  output logic [3:0]        bank_req_valid,
  output logic [3:0][2:0]   bank_req_op,
  output logic [3:0]        bank_req_sel,
  output logic [3:0][47:0]  bank_req_addr,
  output logic [3:0][1:0]   bank_req_key_id,
  output logic [3:0]        bank_req_group,
  output logic [3:0]        bank_req_way,
  output logic [3:0][8:0]   bank_req_entry,
  output logic [3:0][2:0]   bank_req_row,

  // request copy for the lookup/replay unit
  output logic              lookup_req_valid,
  output logic [2:0]        lookup_req_op,
  output logic              lookup_req_not_ready,
  output logic [47:0]       lookup_req_addr,
  output logic [1:0]        lookup_req_key_id,
  output logic [47:0]       lookup_req_pn,
  output logic [15:0]       lookup_req_tag,
  output logic [1:0]        lookup_req_bank,
  output logic              lookup_req_way,
  output logic              lookup_req_slot,
  output logic              lookup_req_init,

  // response from the lookup/replay unit
  input  logic              rsp_valid,
  input  logic              rsp_hit,
  input  logic [2:0]        rsp_drop,
  input  logic [10:0]       rsp_key_addr,
  input  logic [15:0]       rsp_tag
);

  import kc_pkg::*;

  // ---------------------------------------------------------------------------
  // Reset distribution
  // ---------------------------------------------------------------------------

  // One register per partition, each placed in that partition's fan-out, so
  // that every level leaves reset at the same edge.
  logic       top_rst_n_q;
  logic [3:0] bank_rst_n_q;
  logic       lookup_rst_n_q;

  always_ff @(posedge clk) begin
    top_rst_n_q    <= rst_sync_n;
    bank_rst_n_q   <= {4{rst_sync_n}};
    lookup_rst_n_q <= rst_sync_n;
  end

  assign top_rst_n    = top_rst_n_q;
  assign bank_rst_n   = bank_rst_n_q;
  assign lookup_rst_n = lookup_rst_n_q;

  // ---------------------------------------------------------------------------
  // Table ready
  // ---------------------------------------------------------------------------

  logic [3:0] sweeping_q;
  logic       ready_q;

  always_ff @(posedge clk) begin
    sweeping_q <= bank_sweeping;
  end

  always_ff @(posedge clk) begin
    if (!top_rst_n_q) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= table_enable & ~(|sweeping_q);
    end
  end

  assign lkp_ready = ready_q;

  // ---------------------------------------------------------------------------
  // Input registers, edge 1
  // ---------------------------------------------------------------------------

  // The ports go straight into these registers, and only the request valid
  // is qualified with the core reset.
  logic        in_valid_q;
  logic [47:0] in_addr_q;
  logic [1:0]  in_key_id_q;
  logic [47:0] in_pn_q;
  logic        in_group_q;
  logic [15:0] in_tag_q;
  logic        in_ready_q;

  always_ff @(posedge clk) begin
    in_valid_q  <= lkp_req_valid & top_rst_n_q;
    in_addr_q   <= lkp_req_addr;
    in_key_id_q <= lkp_req_key_id;
    in_pn_q     <= lkp_req_pn;
    in_group_q  <= lkp_req_group;
    in_tag_q    <= lkp_req_tag;
    in_ready_q  <= ready_q;
  end

  // ---------------------------------------------------------------------------
  // Install merge, cycle 1
  // ---------------------------------------------------------------------------

  // An install operation fills only a cycle with no request. The ready flag
  // is the one shown on lkp_ready while the request was on the ports.
  logic        slot_request;
  logic        slot_valid;
  logic        slot_not_ready;
  logic        slot_bank_valid;
  logic        slot_targeted;
  logic [2:0]  slot_op;
  logic [47:0] slot_addr;
  logic [1:0]  slot_key_id;
  logic [47:0] slot_pn;
  logic        slot_group;

  assign slot_request    = in_valid_q;
  assign op_taken        = op_valid & ~in_valid_q;
  assign slot_valid      = slot_request | op_taken;
  assign slot_not_ready  = slot_request & ~in_ready_q;
  assign slot_bank_valid = (slot_request & in_ready_q) | op_taken;
  assign slot_targeted   = op_taken & ((op_code == OP_WRITE) | (op_code == OP_MATRIX));

  assign slot_op     = in_valid_q ? OP_LOOKUP   : op_code;
  assign slot_addr   = in_valid_q ? in_addr_q   : op_addr;
  assign slot_key_id = in_valid_q ? in_key_id_q : op_key_id;
  assign slot_pn     = in_valid_q ? in_pn_q     : op_pn;
  assign slot_group  = in_valid_q ? in_group_q  : op_group;

  // ---------------------------------------------------------------------------
  // Bank fan-out registers, edge 2
  // ---------------------------------------------------------------------------

  logic [3:0]       bank_valid_q;
  logic [3:0][2:0]  bank_op_q;
  logic [3:0]       bank_sel_q;
  logic [3:0][47:0] bank_addr_q;
  logic [3:0][1:0]  bank_key_id_q;
  logic [3:0]       bank_group_q;
  logic [3:0]       bank_way_q;
  logic [3:0][8:0]  bank_entry_q;
  logic [3:0][2:0]  bank_row_q;

  for (genvar b = 0; b < 4; b++) begin : g_bank_copy

    always_ff @(posedge clk) begin
      if (!top_rst_n_q) begin
        bank_valid_q[b] <= 1'b0;
      end else begin
        bank_valid_q[b] <= slot_bank_valid;
      end
    end

    always_ff @(posedge clk) begin
      bank_op_q[b]     <= slot_op;
      bank_sel_q[b]    <= slot_targeted & (op_bank == 2'(b));
      bank_addr_q[b]   <= slot_addr;
      bank_key_id_q[b] <= slot_key_id;
      bank_group_q[b]  <= slot_group;
      bank_way_q[b]    <= op_way;
      bank_entry_q[b]  <= op_entry;
      bank_row_q[b]    <= op_row;
    end

  end

  assign bank_req_valid  = bank_valid_q;
  assign bank_req_op     = bank_op_q;
  assign bank_req_sel    = bank_sel_q;
  assign bank_req_addr   = bank_addr_q;
  assign bank_req_key_id = bank_key_id_q;
  assign bank_req_group  = bank_group_q;
  assign bank_req_way    = bank_way_q;
  assign bank_req_entry  = bank_entry_q;
  assign bank_req_row    = bank_row_q;

  // ---------------------------------------------------------------------------
  // Lookup fan-out registers, edge 2
  // ---------------------------------------------------------------------------

  logic        lookup_valid_q;
  logic [2:0]  lookup_op_q;
  logic        lookup_not_ready_q;
  logic [47:0] lookup_addr_q;
  logic [1:0]  lookup_key_id_q;
  logic [47:0] lookup_pn_q;
  logic [15:0] lookup_tag_q;
  logic [1:0]  lookup_bank_q;
  logic        lookup_way_q;
  logic        lookup_slot_q;
  logic        lookup_init_q;

  always_ff @(posedge clk) begin
    if (!top_rst_n_q) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_op_q        <= slot_op;
    lookup_not_ready_q <= slot_not_ready;
    lookup_addr_q      <= slot_addr;
    lookup_key_id_q    <= slot_key_id;
    lookup_pn_q        <= slot_pn;
    lookup_tag_q       <= in_tag_q;
    lookup_bank_q      <= op_bank;
    lookup_way_q       <= op_way;
    lookup_slot_q      <= op_slot;
    lookup_init_q      <= op_init;
  end

  assign lookup_req_valid     = lookup_valid_q;
  assign lookup_req_op        = lookup_op_q;
  assign lookup_req_not_ready = lookup_not_ready_q;
  assign lookup_req_addr      = lookup_addr_q;
  assign lookup_req_key_id    = lookup_key_id_q;
  assign lookup_req_pn        = lookup_pn_q;
  assign lookup_req_tag       = lookup_tag_q;
  assign lookup_req_bank      = lookup_bank_q;
  assign lookup_req_way       = lookup_way_q;
  assign lookup_req_slot      = lookup_slot_q;
  assign lookup_req_init      = lookup_init_q;

  // ---------------------------------------------------------------------------
  // Response registers, edges 11 and 12
  // ---------------------------------------------------------------------------

  // Stage 11 sits beside the lookup/replay unit, so that the flight from the
  // partition and the flight to the west edge each get a whole cycle.
  logic        mid_valid_q;
  logic        mid_hit_q;
  logic [2:0]  mid_drop_q;
  logic [10:0] mid_key_addr_q;
  logic [15:0] mid_tag_q;

  logic        out_valid_q;
  logic        out_hit_q;
  logic [2:0]  out_drop_q;
  logic [10:0] out_key_addr_q;
  logic [15:0] out_tag_q;

  always_ff @(posedge clk) begin
    if (!top_rst_n_q) begin
      mid_valid_q <= 1'b0;
      mid_hit_q   <= 1'b0;
      mid_drop_q  <= 3'd0;
      out_valid_q <= 1'b0;
      out_hit_q   <= 1'b0;
      out_drop_q  <= 3'd0;
    end else begin
      mid_valid_q <= rsp_valid;
      mid_hit_q   <= rsp_hit;
      mid_drop_q  <= rsp_drop;
      out_valid_q <= mid_valid_q;
      out_hit_q   <= mid_hit_q;
      out_drop_q  <= mid_drop_q;
    end
  end

  always_ff @(posedge clk) begin
    mid_key_addr_q <= rsp_key_addr;
    mid_tag_q      <= rsp_tag;
    out_key_addr_q <= mid_key_addr_q;
    out_tag_q      <= mid_tag_q;
  end

  assign lkp_rsp_valid    = out_valid_q;
  assign lkp_rsp_hit      = out_hit_q;
  assign lkp_rsp_drop     = out_drop_q;
  assign lkp_rsp_key_addr = out_key_addr_q;
  assign lkp_rsp_tag      = out_tag_q;

endmodule
