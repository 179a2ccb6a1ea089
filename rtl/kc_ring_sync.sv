// ---------------------------------------------------------------------------
// kc_ring_sync.sv : command and status handshake between clock domains
// ---------------------------------------------------------------------------
module kc_ring_sync (
  // core domain
  input  logic        clk,
  input  logic        rst_n,

  output logic        core_cmd_valid,
  output logic [3:0]  core_cmd_opcode,
  output logic [1:0]  core_cmd_key_id,
  output logic        core_cmd_group,
  output logic [1:0]  core_cmd_bank,
  output logic [2:0]  core_cmd_row,
  output logic [47:0] core_cmd_addr,
  output logic [47:0] core_cmd_pn,

  input  logic        core_sts_valid,
  input  logic [3:0]  core_sts_code,
  input  logic [10:0] core_sts_key_addr,

  input  logic        core_enable,
  input  logic        core_ready,
  input  logic [2:0]  core_errors,

  // ring domain
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        ring_cmd_start,
  input  logic [3:0]  ring_cmd_opcode,
  input  logic [1:0]  ring_cmd_key_id,
  input  logic        ring_cmd_group,
  input  logic [1:0]  ring_cmd_bank,
  input  logic [2:0]  ring_cmd_row,
  input  logic [1:0]  ring_cmd_seq,
  input  logic [47:0] ring_arg_addr,
  input  logic [47:0] ring_arg_pn,
  output logic        ring_cmd_ready,
  output logic        ring_busy,

  input  logic        ring_status_read,

  output logic        ring_status_load,
  output logic [3:0]  ring_status_code,
  output logic [3:0]  ring_status_opcode,
  output logic [1:0]  ring_status_seq,
  output logic [10:0] ring_status_key_addr,

  output logic        ring_core_in_reset,
  output logic        ring_core_enabled,
  output logic        ring_core_ready,
  output logic [2:0]  ring_core_errors
);

  import kc_pkg::*;

  // ===========================================================================
  // Ring domain
  // ===========================================================================

  logic        ring_cmd_ack_sync;
  logic        ring_sts_req_sync;
  logic        ring_core_busy_sync;
  logic [5:0]  ring_core_level_sync;

  logic        ring_core_running;

  assign ring_core_running   = ring_core_level_sync[5];
  assign ring_core_in_reset  = ~ring_core_running;
  assign ring_core_enabled   = ring_core_level_sync[4];
  assign ring_core_ready     = ring_core_level_sync[3];
  assign ring_core_errors    = ring_core_level_sync[2:0];

  // ---------------------------------------------------------------------------
  // Command bundle, held while the request is up
  // ---------------------------------------------------------------------------

  logic [3:0]  ring_cmd_opcode_q;
  logic [1:0]  ring_cmd_key_id_q;
  logic        ring_cmd_group_q;
  logic [1:0]  ring_cmd_bank_q;
  logic [2:0]  ring_cmd_row_q;
  logic [1:0]  ring_cmd_seq_q;
  logic [47:0] ring_cmd_addr_q;
  logic [47:0] ring_cmd_pn_q;

  // A start comes only while no command is outstanding, so the bundle never
  // changes while the core may sample it.
  always_ff @(posedge ring_clk) begin
    if (ring_cmd_start) begin
      ring_cmd_opcode_q <= ring_cmd_opcode;
      ring_cmd_key_id_q <= ring_cmd_key_id;
      ring_cmd_group_q  <= ring_cmd_group;
      ring_cmd_bank_q   <= ring_cmd_bank;
      ring_cmd_row_q    <= ring_cmd_row;
      ring_cmd_seq_q    <= ring_cmd_seq;
      ring_cmd_addr_q   <= ring_arg_addr;
      ring_cmd_pn_q     <= ring_arg_pn;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring-side handshake
  // ---------------------------------------------------------------------------

  logic        ring_busy_q;
  logic        ring_pending_q;
  logic        ring_cmd_req_q;
  logic        ring_reset_reply_q;
  logic        ring_sts_held_q;
  logic        ring_sts_ack_q;
  logic [1:0]  ring_settle_q;

  logic        ring_abort;
  logic        ring_capture;
  logic        ring_release;
  logic        ring_settled;

  // Once the core is seen in reset, the request is withdrawn and an
  // outstanding command is closed with CORE_RESET, because the core side has
  // lost it. A command whose status was already taken keeps that status.
  assign ring_abort   = ring_busy_q & ring_core_in_reset;
  assign ring_capture = ring_sts_req_sync & ~ring_sts_ack_q & ~ring_sts_held_q & ~ring_cmd_req_q
                      & ring_core_running & ring_settled;

  // The status is acknowledged when software reads it, and only while the
  // core still offers it. A core reset withdraws the offer without an ack.
  assign ring_release = ring_status_read & ring_sts_held_q & ring_sts_req_sync & ring_core_running;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_busy_q        <= 1'b0;
      ring_pending_q     <= 1'b0;
      ring_cmd_req_q     <= 1'b0;
      ring_reset_reply_q <= 1'b0;
      ring_sts_held_q    <= 1'b0;
      ring_sts_ack_q     <= 1'b0;
    end else begin
      ring_reset_reply_q <= ring_cmd_start & ring_core_in_reset;

      if (ring_cmd_start && ring_core_running) begin
        ring_busy_q    <= 1'b1;
        ring_pending_q <= 1'b1;
      end else if (ring_pending_q && !ring_cmd_ack_sync) begin
        ring_pending_q <= 1'b0;
        ring_cmd_req_q <= 1'b1;
      end else if (ring_cmd_req_q && ring_cmd_ack_sync) begin
        ring_cmd_req_q <= 1'b0;
      end

      if (ring_capture) begin
        ring_busy_q     <= 1'b0;
        ring_sts_held_q <= 1'b1;
      end else if (ring_status_read) begin
        ring_sts_held_q <= 1'b0;
      end

      if (ring_release) begin
        ring_sts_ack_q <= 1'b1;
      end else if (ring_sts_ack_q && !ring_sts_req_sync) begin
        ring_sts_ack_q <= 1'b0;
      end

      if (ring_core_in_reset) begin
        ring_pending_q <= 1'b0;
        ring_cmd_req_q <= 1'b0;
      end
      if (ring_abort) begin
        ring_busy_q <= 1'b0;
      end
    end
  end

  // The synchronisers keep sampling through a ring reset, but a core level
  // may have changed in reaction to the reset itself. The settle count holds
  // off commands and status captures until such a change has come through.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_settle_q <= '0;
    end else if (!ring_settled) begin
      ring_settle_q <= ring_settle_q + 1'b1;
    end
  end

  assign ring_settled = (ring_settle_q == 2'd3);

  // A new command waits until the core is idle and offers no status, so
  // that a status still in transfer is never taken for that of a later
  // command.
  assign ring_cmd_ready = ~ring_busy_q & ~ring_reset_reply_q & ring_settled
                        & ~ring_core_busy_sync & ~ring_sts_req_sync;
  assign ring_busy      = ring_busy_q | ring_reset_reply_q;

  // ---------------------------------------------------------------------------
  // Status of the last command
  // ---------------------------------------------------------------------------

  logic [3:0]  ring_status_code_q;
  logic [3:0]  ring_status_opcode_q;
  logic [1:0]  ring_status_seq_q;
  logic [10:0] ring_status_key_addr_q;

  logic [3:0]  core_sts_code_q;
  logic [3:0]  core_sts_opcode_q;
  logic [1:0]  core_sts_seq_q;
  logic [10:0] core_sts_key_addr_q;

  assign ring_status_load = ring_reset_reply_q | ring_abort | ring_capture;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_status_code_q     <= STATUS_NONE;
      ring_status_opcode_q   <= '0;
      ring_status_seq_q      <= '0;
      ring_status_key_addr_q <= '0;
    end else if (ring_reset_reply_q || ring_abort) begin
      ring_status_code_q     <= STATUS_CORE_RESET;
      ring_status_opcode_q   <= ring_cmd_opcode_q;
      ring_status_seq_q      <= ring_cmd_seq_q;
      ring_status_key_addr_q <= '0;
    end else if (ring_capture) begin
      ring_status_code_q     <= core_sts_code_q;
      ring_status_opcode_q   <= core_sts_opcode_q;
      ring_status_seq_q      <= core_sts_seq_q;
      ring_status_key_addr_q <= core_sts_key_addr_q;
    end
  end

  assign ring_status_code     = ring_status_code_q;
  assign ring_status_opcode   = ring_status_opcode_q;
  assign ring_status_seq      = ring_status_seq_q;
  assign ring_status_key_addr = ring_status_key_addr_q;

  // ===========================================================================
  // Core domain
  // ===========================================================================

  logic        core_cmd_req_sync;
  logic        core_sts_ack_sync;

  // ---------------------------------------------------------------------------
  // Command take
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CORE_IDLE,
    CORE_RUN,
    CORE_HOLD,
    CORE_REQUEST,
    CORE_RELEASE
  } core_state_t;

  core_state_t core_state_q;
  logic        core_armed_q;
  logic        core_cmd_ack_q;
  logic        core_cmd_valid_q;
  logic        core_busy_q;
  logic        core_sts_req_q;
  logic        core_take;

  // After a core reset the request must be seen low once, so that a command
  // raised before or during the reset is never taken.
  assign core_take = core_armed_q & core_cmd_req_sync & ~core_cmd_ack_q & (core_state_q == CORE_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_armed_q     <= 1'b0;
      core_cmd_ack_q   <= 1'b0;
      core_cmd_valid_q <= 1'b0;
    end else begin
      core_cmd_valid_q <= core_take;
      if (!core_cmd_req_sync) begin
        core_armed_q   <= 1'b1;
        core_cmd_ack_q <= 1'b0;
      end else if (core_take) begin
        core_cmd_ack_q <= 1'b1;
      end
    end
  end

  logic [3:0]  core_cmd_opcode_q;
  logic [1:0]  core_cmd_key_id_q;
  logic        core_cmd_group_q;
  logic [1:0]  core_cmd_bank_q;
  logic [2:0]  core_cmd_row_q;
  logic [1:0]  core_cmd_seq_q;
  logic [47:0] core_cmd_addr_q;
  logic [47:0] core_cmd_pn_q;

  always_ff @(posedge clk) begin
    if (core_take) begin
      core_cmd_opcode_q <= ring_cmd_opcode_q;
      core_cmd_key_id_q <= ring_cmd_key_id_q;
      core_cmd_group_q  <= ring_cmd_group_q;
      core_cmd_bank_q   <= ring_cmd_bank_q;
      core_cmd_row_q    <= ring_cmd_row_q;
      core_cmd_seq_q    <= ring_cmd_seq_q;
      core_cmd_addr_q   <= ring_cmd_addr_q;
      core_cmd_pn_q     <= ring_cmd_pn_q;
    end
  end

  assign core_cmd_valid  = core_cmd_valid_q;
  assign core_cmd_opcode = core_cmd_opcode_q;
  assign core_cmd_key_id = core_cmd_key_id_q;
  assign core_cmd_group  = core_cmd_group_q;
  assign core_cmd_bank   = core_cmd_bank_q;
  assign core_cmd_row    = core_cmd_row_q;
  assign core_cmd_addr   = core_cmd_addr_q;
  assign core_cmd_pn     = core_cmd_pn_q;

  // ---------------------------------------------------------------------------
  // Status return
  // ---------------------------------------------------------------------------

  // The status and the busy level are held until the ring side acknowledges
  // the status, which it does when software reads it, so they survive a ring
  // reset. The request is raised only while the acknowledge is low, so that
  // a stale acknowledge never completes a new status.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_state_q   <= CORE_IDLE;
      core_busy_q    <= 1'b0;
      core_sts_req_q <= 1'b0;
    end else begin
      case (core_state_q)
        CORE_IDLE: begin
          if (core_take) begin
            core_state_q <= CORE_RUN;
            core_busy_q  <= 1'b1;
          end
        end
        CORE_RUN: begin
          if (core_sts_valid) begin
            core_state_q <= CORE_HOLD;
          end
        end
        CORE_HOLD: begin
          if (!core_sts_ack_sync) begin
            core_state_q   <= CORE_REQUEST;
            core_sts_req_q <= 1'b1;
          end
        end
        CORE_REQUEST: begin
          if (core_sts_ack_sync) begin
            core_state_q   <= CORE_RELEASE;
            core_sts_req_q <= 1'b0;
            core_busy_q    <= 1'b0;
          end
        end
        CORE_RELEASE: begin
          if (!core_sts_ack_sync) begin
            core_state_q <= CORE_IDLE;
          end
        end
        default: begin
          core_state_q <= CORE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((core_state_q == CORE_RUN) && core_sts_valid) begin
      core_sts_code_q     <= core_sts_code;
      core_sts_opcode_q   <= core_cmd_opcode_q;
      core_sts_seq_q      <= core_cmd_seq_q;
      core_sts_key_addr_q <= core_sts_key_addr;
    end
  end

  // ---------------------------------------------------------------------------
  // Core levels for the ring
  // ---------------------------------------------------------------------------

  // Copies beside the synchroniser, so that each crossing starts at a register
  // of its own. The running flag is the core reset level itself.
  logic [5:0] core_level_q;

  always_ff @(posedge clk) begin
    core_level_q <= {rst_n, core_enable, core_ready, core_errors};
  end

  // ===========================================================================
  // Synchronisers
  // ===========================================================================

  kc_sync u_sync_cmd_req (
    .clk (clk),
    .d   (ring_cmd_req_q),
    .q   (core_cmd_req_sync)
  );

  kc_sync u_sync_sts_ack (
    .clk (clk),
    .d   (ring_sts_ack_q),
    .q   (core_sts_ack_sync)
  );

  kc_sync u_sync_cmd_ack (
    .clk (ring_clk),
    .d   (core_cmd_ack_q),
    .q   (ring_cmd_ack_sync)
  );

  kc_sync u_sync_sts_req (
    .clk (ring_clk),
    .d   (core_sts_req_q),
    .q   (ring_sts_req_sync)
  );

  kc_sync u_sync_core_busy (
    .clk (ring_clk),
    .d   (core_busy_q),
    .q   (ring_core_busy_sync)
  );

  kc_sync #(
    .WIDTH (6)
  ) u_sync_core_level (
    .clk (ring_clk),
    .d   (core_level_q),
    .q   (ring_core_level_sync)
  );

endmodule
