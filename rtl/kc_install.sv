// ---------------------------------------------------------------------------
// kc_install.sv : install engine for ring commands and promotions
// ---------------------------------------------------------------------------
module kc_install (
  input  logic                  clk,
  input  logic                  rst_n,

  // command from the ring
  input  logic                  cmd_valid,
  input  logic [3:0]            cmd_opcode,
  input  logic [1:0]            cmd_key_id,
  input  logic                  cmd_group,
  input  logic [1:0]            cmd_bank,
  input  logic [2:0]            cmd_row,
  input  logic [47:0]           cmd_addr,
  input  logic [47:0]           cmd_pn,

  // command status
  output logic                  sts_valid,
  output logic [3:0]            sts_code,
  output logic [10:0]           sts_key_addr,

  // table state
  output logic                  table_enable,
  output logic [2:0]            errors,
  input  logic [3:0]            bank_sweeping,

  // operation into the pipeline
  output logic                  op_valid,
  output logic [2:0]            op_code,
  output logic [47:0]           op_addr,
  output logic [1:0]            op_key_id,
  output logic                  op_group,
  output logic [47:0]           op_pn,
  output logic [1:0]            op_bank,
  output logic                  op_way,
  output logic                  op_slot,
  output logic                  op_init,
  output logic [8:0]            op_entry,
  output logic [2:0]            op_row,
  input  logic                  op_taken,

  // probe result
  input  logic                  prb_valid,
  input  logic                  prb_found,
  input  logic [1:0]            prb_bank,
  input  logic                  prb_way,
  input  logic [8:0]            prb_entry,
  input  logic [3:0][6:0]       prb_bucket,
  input  logic [3:0][1:0]       prb_way_valid,
  input  logic [3:0][1:0]       prb_way_ecc,

  // promotion request
  input  logic                  pro_valid,
  input  logic [47:0]           pro_addr,
  input  logic [1:0]            pro_key_id,
  input  logic [1:0]            pro_bank,
  input  logic                  pro_way,
  input  logic                  pro_slot,

  // error events
  input  logic                  err_tag,
  input  logic                  err_counter,
  input  logic                  err_corrected
);

  import kc_pkg::*;

  typedef enum logic [3:0] {
    IDLE,
    PROBE_ISSUE,
    PROBE_WAIT,
    DECIDE,
    WRITE_ISSUE,
    MATRIX_HOLD,
    MATRIX_ISSUE,
    MATRIX_RISE,
    MATRIX_FALL,
    ENABLE_WAIT,
    DRAIN
  } state_t;

  state_t      state_q;
  logic        work_promote_q;
  logic        enable_q;
  logic [2:0]  errors_q;
  logic        cmd_pending_q;
  logic [4:0]  drain_q;
  logic [3:0]  sweeping_q;

  // ---------------------------------------------------------------------------
  // Sweep state of the banks
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    sweeping_q <= bank_sweeping;
  end

  // ---------------------------------------------------------------------------
  // Promotion queue
  // ---------------------------------------------------------------------------

  localparam int QUEUE_BITS = $clog2(PROMOTE_DEPTH);

  logic [PROMOTE_DEPTH-1:0][47:0] queue_addr_q;
  logic [PROMOTE_DEPTH-1:0][1:0]  queue_key_id_q;
  logic [PROMOTE_DEPTH-1:0][1:0]  queue_bank_q;
  logic [PROMOTE_DEPTH-1:0]       queue_way_q;
  logic [PROMOTE_DEPTH-1:0]       queue_slot_q;
  logic [QUEUE_BITS-1:0]          queue_head_q;
  logic [QUEUE_BITS-1:0]          queue_tail_q;
  logic [QUEUE_BITS:0]            queue_count_q;
  logic                           queue_push;
  logic                           queue_pop;
  logic                           promote_start;
  logic                           promote_withdraw;

  // A full queue drops the request. A request leaves the queue only when its
  // probe is taken, so that a command arriving before that takes the engine
  // back and DISABLE still discards the request.
  assign queue_push       = pro_valid & enable_q & (queue_count_q != (QUEUE_BITS+1)'(PROMOTE_DEPTH));
  assign promote_start    = (state_q == IDLE) & ~cmd_valid & ~cmd_pending_q & enable_q & (queue_count_q != '0);
  assign queue_pop        = (state_q == PROBE_ISSUE) & work_promote_q & op_taken;
  assign promote_withdraw = (state_q == PROBE_ISSUE) & work_promote_q & ~op_taken & (cmd_valid | cmd_pending_q);

  always_ff @(posedge clk) begin
    if (!rst_n || !enable_q) begin
      queue_head_q  <= '0;
      queue_tail_q  <= '0;
      queue_count_q <= '0;
    end else begin
      if (queue_push) begin
        queue_tail_q <= queue_tail_q + 1'b1;
      end
      if (queue_pop) begin
        queue_head_q <= queue_head_q + 1'b1;
      end
      queue_count_q <= queue_count_q + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_addr_q[queue_tail_q]   <= pro_addr;
      queue_key_id_q[queue_tail_q] <= pro_key_id;
      queue_bank_q[queue_tail_q]   <= pro_bank;
      queue_way_q[queue_tail_q]    <= pro_way;
      queue_slot_q[queue_tail_q]   <= pro_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Work registers
  // ---------------------------------------------------------------------------

  logic        start_command;
  logic [3:0]  work_opcode_q;
  logic [47:0] work_addr_q;
  logic [1:0]  work_key_id_q;
  logic        work_group_q;
  logic [47:0] work_pn_q;
  logic [1:0]  work_bank_q;
  logic        work_way_q;
  logic        work_slot_q;
  logic [2:0]  work_row_q;

  assign start_command = (state_q == IDLE) & cmd_pending_q;

  always_ff @(posedge clk) begin
    if (start_command) begin
      work_promote_q <= 1'b0;
      work_opcode_q  <= cmd_opcode;
      work_addr_q    <= cmd_addr;
      work_key_id_q  <= cmd_key_id;
      work_group_q   <= cmd_group;
      work_pn_q      <= cmd_pn;
      work_bank_q    <= cmd_bank;
      work_way_q     <= 1'b0;
      work_slot_q    <= 1'b0;
      work_row_q     <= cmd_row;
    end else if (promote_start) begin
      work_promote_q <= 1'b1;
      work_opcode_q  <= CMD_NOP;
      work_addr_q    <= queue_addr_q[queue_head_q];
      work_key_id_q  <= queue_key_id_q[queue_head_q];
      work_group_q   <= 1'b0;
      work_pn_q      <= '0;
      work_bank_q    <= queue_bank_q[queue_head_q];
      work_way_q     <= queue_way_q[queue_head_q];
      work_slot_q    <= queue_slot_q[queue_head_q];
      work_row_q     <= '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Probe result registers
  // ---------------------------------------------------------------------------

  logic            probe_found_q;
  logic [1:0]      probe_bank_q;
  logic            probe_way_q;
  logic [8:0]      probe_entry_q;
  logic [3:0][6:0] probe_bucket_q;
  logic [3:0][1:0] probe_occupied_q;

  // An uncorrectable way counts as free, so that an insert can replace it.
  always_ff @(posedge clk) begin
    if (prb_valid) begin
      probe_found_q    <= prb_found;
      probe_bank_q     <= prb_bank;
      probe_way_q      <= prb_way;
      probe_entry_q    <= prb_entry;
      probe_bucket_q   <= prb_bucket;
      probe_occupied_q <= prb_way_valid & ~prb_way_ecc;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry decode
  // ---------------------------------------------------------------------------

  logic [2:0]      entry_state;
  logic            entry_current;
  logic [1:0]      entry_other;
  logic [1:0][1:0] entry_key;
  logic [1:0]      entry_live;
  logic [1:0]      entry_holds_key;

  assign entry_state   = probe_entry_q[2:0];
  assign entry_current = entry_state[2];
  assign entry_other   = entry_state[1:0];
  assign entry_key[0]  = probe_entry_q[4:3];
  assign entry_key[1]  = probe_entry_q[7:6];

  // live slots and key match
  for (genvar s = 0; s < 2; s++) begin : g_slot
    assign entry_live[s]      = (entry_other != 2'd0) & ((entry_current == 1'(s)) | entry_other[1]);
    assign entry_holds_key[s] = entry_live[s] & (entry_key[s] == work_key_id_q);
  end

  // ---------------------------------------------------------------------------
  // Rekey
  // ---------------------------------------------------------------------------

  // A rekey writes the slot that holds the key ID, or else the slot that is
  // not current. Any slot written other than the current one is marked new,
  // even when it held the key ID already, so that its first frame promotes it.
  // A rewritten current slot marks a new other slot old, so that a promotion
  // still queued for that slot cannot demote the key installed last.
  logic       rekey_slot;
  logic [2:0] rekey_state;
  logic [8:0] rekey_entry;

  always_comb begin
    if (entry_holds_key[0]) begin
      rekey_slot = 1'b0;
    end else if (entry_holds_key[1]) begin
      rekey_slot = 1'b1;
    end else begin
      rekey_slot = ~entry_current;
    end
  end

  always_comb begin
    if (rekey_slot != entry_current) begin
      rekey_state = {entry_current, OTHER_NEW};
    end else if (entry_other == OTHER_NEW) begin
      rekey_state = {entry_current, OTHER_OLD};
    end else begin
      rekey_state = entry_state;
    end
  end

  always_comb begin
    rekey_entry      = probe_entry_q;
    rekey_entry[2:0] = rekey_state;
    if (rekey_slot) begin
      rekey_entry[7:6] = work_key_id_q;
      rekey_entry[8]   = work_group_q;
    end else begin
      rekey_entry[4:3] = work_key_id_q;
      rekey_entry[5]   = work_group_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Least-loaded bank
  // ---------------------------------------------------------------------------

  logic [3:0][1:0] bank_load;
  logic [1:0]      fill_bank;
  logic [1:0]      fill_load;
  logic            fill_way;
  logic            table_full;

  for (genvar b = 0; b < 4; b++) begin : g_load
    assign bank_load[b] = 2'(probe_occupied_q[b][0]) + 2'(probe_occupied_q[b][1]);
  end

  // strict compare keeps the lower bank on a tie
  always_comb begin
    fill_bank = 2'd0;
    fill_load = bank_load[0];
    for (int b = 1; b < 4; b++) begin
      if (bank_load[b] < fill_load) begin
        fill_bank = 2'(b);
        fill_load = bank_load[b];
      end
    end
  end

  assign table_full = (fill_load == 2'(WAYS));
  assign fill_way   = probe_occupied_q[fill_bank][0];

  // ---------------------------------------------------------------------------
  // Promotion check
  // ---------------------------------------------------------------------------

  // still new, same key ID, same place
  logic       promote_ok;
  logic [8:0] promote_entry;

  assign promote_ok = probe_found_q
                    & (probe_bank_q == work_bank_q)
                    & (probe_way_q == work_way_q)
                    & (entry_current != work_slot_q)
                    & (entry_other == OTHER_NEW)
                    & (entry_key[work_slot_q] == work_key_id_q);

  assign promote_entry = {probe_entry_q[8:3], work_slot_q, OTHER_OLD};

  // ---------------------------------------------------------------------------
  // Command state machine
  // ---------------------------------------------------------------------------

  logic        op_valid_q;
  logic [2:0]  op_code_q;
  logic [47:0] op_addr_q;
  logic [1:0]  op_key_id_q;
  logic        op_group_q;
  logic [47:0] op_pn_q;
  logic [1:0]  op_bank_q;
  logic        op_way_q;
  logic        op_slot_q;
  logic        op_init_q;
  logic [8:0]  op_entry_q;
  logic [2:0]  op_row_q;

  logic        sts_valid_q;
  logic [3:0]  sts_code_q;
  logic [10:0] sts_key_addr_q;
  logic [10:0] write_key_addr_q;

  logic        clear_errors;
  logic        offer;
  logic        report;
  logic [3:0]  report_code;
  logic        matrix_sweeping;

  assign matrix_sweeping = sweeping_q[work_bank_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= IDLE;
      enable_q      <= 1'b0;
      cmd_pending_q <= 1'b0;
      op_valid_q    <= 1'b0;
      sts_valid_q   <= 1'b0;
      drain_q       <= '0;
    end else begin
      sts_valid_q <= report;

      if (cmd_valid) begin
        cmd_pending_q <= 1'b1;
      end else if (start_command) begin
        cmd_pending_q <= 1'b0;
      end

      if (offer) begin
        op_valid_q <= 1'b1;
      end else if (op_taken | promote_withdraw) begin
        op_valid_q <= 1'b0;
      end

      case (state_q)
        IDLE: begin
          if (start_command) begin
            case (cmd_opcode)
              CMD_INSERT, CMD_DELETE: begin
                if (enable_q) begin
                  state_q <= PROBE_ISSUE;
                end
              end
              CMD_MATRIX: begin
                if (!enable_q && (cmd_row < 3'd7)) begin
                  state_q <= MATRIX_HOLD;
                end
              end
              CMD_ENABLE: begin
                state_q <= ENABLE_WAIT;
              end
              CMD_DISABLE: begin
                enable_q <= 1'b0;
                drain_q  <= 5'(DRAIN_CYCLES);
                state_q  <= DRAIN;
              end
              default: begin
              end
            endcase
          end else if (promote_start) begin
            state_q <= PROBE_ISSUE;
          end
        end

        PROBE_ISSUE: begin
          if (op_taken) begin
            state_q <= PROBE_WAIT;
          end else if (promote_withdraw) begin
            state_q <= IDLE;
          end
        end

        PROBE_WAIT: begin
          if (prb_valid) begin
            state_q <= DECIDE;
          end
        end

        DECIDE: begin
          if (offer) begin
            state_q <= WRITE_ISSUE;
          end else begin
            state_q <= IDLE;
          end
        end

        WRITE_ISSUE: begin
          if (op_taken) begin
            state_q <= IDLE;
          end
        end

        // A bank still sweeping from reset or an earlier row finishes first.
        MATRIX_HOLD: begin
          if (!matrix_sweeping) begin
            state_q <= MATRIX_ISSUE;
          end
        end

        MATRIX_ISSUE: begin
          if (op_taken) begin
            state_q <= MATRIX_RISE;
          end
        end

        MATRIX_RISE: begin
          if (matrix_sweeping) begin
            state_q <= MATRIX_FALL;
          end
        end

        MATRIX_FALL: begin
          if (!matrix_sweeping) begin
            state_q <= IDLE;
          end
        end

        ENABLE_WAIT: begin
          if (sweeping_q == '0) begin
            enable_q <= 1'b1;
            state_q  <= IDLE;
          end
        end

        DRAIN: begin
          drain_q <= drain_q - 1'b1;
          if (drain_q == 5'd1) begin
            state_q <= IDLE;
          end
        end

        default: begin
          state_q <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Operation offer and status
  // ---------------------------------------------------------------------------

  always_comb begin
    offer        = 1'b0;
    report       = 1'b0;
    report_code  = STATUS_OK;
    clear_errors = 1'b0;

    case (state_q)
      IDLE: begin
        if (start_command) begin
          case (cmd_opcode)
            CMD_INSERT, CMD_DELETE: begin
              offer       = enable_q;
              report      = ~enable_q;
              report_code = STATUS_NOT_READY;
            end
            CMD_MATRIX: begin
              report      = enable_q | (cmd_row == 3'd7);
              report_code = enable_q ? STATUS_NOT_READY : STATUS_BAD_OPCODE;
            end
            CMD_ENABLE, CMD_DISABLE: begin
            end
            CMD_CLEAR_ERRORS: begin
              report       = 1'b1;
              clear_errors = 1'b1;
            end
            default: begin
              report      = 1'b1;
              report_code = STATUS_BAD_OPCODE;
            end
          endcase
        end else if (promote_start) begin
          offer = 1'b1;
        end
      end

      DECIDE: begin
        if (work_promote_q) begin
          offer = promote_ok;
        end else if (probe_found_q) begin
          offer = 1'b1;
        end else if (work_opcode_q == CMD_DELETE) begin
          report      = 1'b1;
          report_code = STATUS_NOT_FOUND;
        end else begin
          offer       = ~table_full;
          report      = table_full;
          report_code = STATUS_TABLE_FULL;
        end
      end

      WRITE_ISSUE: begin
        report = op_taken & ~work_promote_q;
      end

      MATRIX_HOLD: begin
        offer = ~matrix_sweeping;
      end

      MATRIX_FALL: begin
        report      = ~matrix_sweeping;
        report_code = STATUS_SWEPT;
      end

      ENABLE_WAIT: begin
        report = (sweeping_q == '0);
      end

      DRAIN: begin
        report = (drain_q == 5'd1);
      end

      default: begin
      end
    endcase
  end

  // A probe is offered in the cycle that the work registers load, so it takes
  // its fields from the command or the queue directly.
  always_ff @(posedge clk) begin
    if (offer) begin
      op_pn_q    <= work_pn_q;
      op_group_q <= work_group_q;
      op_row_q   <= work_row_q;
      op_init_q  <= 1'b0;
      op_slot_q  <= 1'b0;
      op_way_q   <= 1'b0;
      op_entry_q <= '0;
      op_bank_q  <= work_bank_q;
      op_addr_q  <= work_addr_q;

      case (state_q)
        IDLE: begin
          op_code_q   <= OP_PROBE;
          op_addr_q   <= start_command ? cmd_addr : queue_addr_q[queue_head_q];
          op_key_id_q <= start_command ? cmd_key_id : queue_key_id_q[queue_head_q];
        end

        MATRIX_HOLD: begin
          op_code_q <= OP_MATRIX;
        end

        default: begin
          op_code_q <= OP_WRITE;
          if (work_promote_q) begin
            op_bank_q  <= probe_bank_q;
            op_way_q   <= probe_way_q;
            op_entry_q <= promote_entry;
          end else if (probe_found_q) begin
            op_bank_q  <= probe_bank_q;
            op_way_q   <= probe_way_q;
            op_slot_q  <= rekey_slot;
            op_init_q  <= (work_opcode_q == CMD_INSERT);
            op_entry_q <= (work_opcode_q == CMD_INSERT) ? rekey_entry : '0;
          end else begin
            op_bank_q  <= fill_bank;
            op_way_q   <= fill_way;
            op_init_q  <= 1'b1;
            op_entry_q <= {3'b000, work_group_q, work_key_id_q, 1'b0, OTHER_EMPTY};
          end
        end
      endcase
    end
  end

  // Key-store address {bank, bucket, way, slot} of the write, for the status
  always_ff @(posedge clk) begin
    if ((state_q == DECIDE) && offer) begin
      if (probe_found_q) begin
        write_key_addr_q <= {probe_bank_q, probe_bucket_q[probe_bank_q], probe_way_q,
                             (work_opcode_q == CMD_INSERT) & rekey_slot};
      end else begin
        write_key_addr_q <= {fill_bank, probe_bucket_q[fill_bank], fill_way, 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (report) begin
      sts_code_q     <= report_code;
      sts_key_addr_q <= (state_q == WRITE_ISSUE) ? write_key_addr_q : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky errors
  // ---------------------------------------------------------------------------

  // An event in the cycle of a clear is kept, because it happened after the
  // status that software read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors_q <= '0;
    end else begin
      errors_q <= (errors_q & {3{~clear_errors}}) | {err_corrected, err_counter, err_tag};
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign sts_valid    = sts_valid_q;
  assign sts_code     = sts_code_q;
  assign sts_key_addr = sts_key_addr_q;
  assign table_enable = enable_q;
  assign errors       = errors_q;

  assign op_valid  = op_valid_q;
  assign op_code   = op_code_q;
  assign op_addr   = op_addr_q;
  assign op_key_id = op_key_id_q;
  assign op_group  = op_group_q;
  assign op_pn     = op_pn_q;
  assign op_bank   = op_bank_q;
  assign op_way    = op_way_q;
  assign op_slot   = op_slot_q;
  assign op_init   = op_init_q;
  assign op_entry  = op_entry_q;
  assign op_row    = op_row_q;

endmodule
