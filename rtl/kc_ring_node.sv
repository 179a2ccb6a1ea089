// ---------------------------------------------------------------------------
// kc_ring_node.sv : register ring node with command registers
// ---------------------------------------------------------------------------
module kc_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring ports
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // command to the handshake
  output logic        cmd_start,
  output logic [3:0]  cmd_opcode,
  output logic [1:0]  cmd_key_id,
  output logic        cmd_group,
  output logic [1:0]  cmd_bank,
  output logic [2:0]  cmd_row,
  output logic [1:0]  cmd_seq,
  output logic [47:0] arg_addr,
  output logic [47:0] arg_pn,
  input  logic        cmd_ready,
  input  logic        cmd_busy,

  // status of the last command
  input  logic        status_load,
  output logic        status_read,
  input  logic [3:0]  status_code,
  input  logic [3:0]  status_opcode,
  input  logic [1:0]  status_seq,
  input  logic [10:0] status_key_addr,

  // core levels
  input  logic        core_in_reset,
  input  logic        core_enabled,
  input  logic        core_ready,
  input  logic [2:0]  core_errors
);

  import kc_pkg::*;

  // ---------------------------------------------------------------------------
  // Frame tracking
  // ---------------------------------------------------------------------------

  logic        data_word_q;
  logic [5:0]  node_addr_q;
  logic        enumerated_q;
  logic        frame_write_q;
  logic        frame_read_q;
  logic [7:0]  frame_reg_q;

  logic        header;
  logic        data_word;
  logic [1:0]  header_type;
  logic [5:0]  header_node;
  logic        header_own;
  logic        header_enum;
  logic        header_read;

  assign header      = ring_in_valid & ~data_word_q;
  assign data_word   = ring_in_valid & data_word_q;
  assign header_type = ring_in_data[15:14];
  assign header_node = ring_in_data[13:8];
  assign header_own  = enumerated_q & (header_node == node_addr_q);
  assign header_enum = header & (header_type == RING_ENUM);
  assign header_read = header & header_own & (header_type == RING_READ);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      data_word_q   <= 1'b0;
      node_addr_q   <= '0;
      enumerated_q  <= 1'b0;
      frame_write_q <= 1'b0;
      frame_read_q  <= 1'b0;
    end else begin
      if (ring_in_valid) begin
        data_word_q <= ~data_word_q;
      end
      if (header_enum) begin
        node_addr_q  <= header_node;
        enumerated_q <= 1'b1;
      end
      if (header) begin
        frame_write_q <= header_own & (header_type == RING_WRITE);
        frame_read_q  <= header_read;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header) begin
      frame_reg_q <= ring_in_data[7:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------

  logic [2:0][15:0] arg_addr_q;
  logic [2:0][15:0] arg_pn_q;
  logic [15:0]      cmd_q;
  logic             status_new_q;
  logic             status_refused_q;

  logic             write_word;
  logic             write_cmd;
  logic             read_status;
  logic             cmd_accept;

  assign write_word  = data_word & frame_write_q;
  assign write_cmd   = write_word & (frame_reg_q == REG_CMD);
  assign read_status = data_word & frame_read_q & (frame_reg_q == REG_STATUS);

  // command start or refusal
  assign cmd_accept = write_cmd & cmd_ready & ~status_new_q & (ring_in_data[3:0] != CMD_NOP);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      arg_addr_q <= '0;
      arg_pn_q   <= '0;
      cmd_q      <= '0;
    end else if (write_word) begin
      case (frame_reg_q)
        REG_ARG_ADDR + 8'd0: arg_addr_q[0] <= ring_in_data;
        REG_ARG_ADDR + 8'd1: arg_addr_q[1] <= ring_in_data;
        REG_ARG_ADDR + 8'd2: arg_addr_q[2] <= ring_in_data;
        REG_ARG_PN + 8'd0:   arg_pn_q[0]   <= ring_in_data;
        REG_ARG_PN + 8'd1:   arg_pn_q[1]   <= ring_in_data;
        REG_ARG_PN + 8'd2:   arg_pn_q[2]   <= ring_in_data;
        REG_CMD:             cmd_q         <= ring_in_data;
        default: begin
        end
      endcase
    end
  end

  // A status that arrives in the cycle of a STATUS read is kept as new,
  // because the read returned the one before it.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_new_q     <= 1'b0;
      status_refused_q <= 1'b0;
    end else begin
      status_new_q <= status_load | (status_new_q & ~read_status);
      if (write_cmd) begin
        status_refused_q <= ~cmd_accept;
      end else if (read_status) begin
        status_refused_q <= 1'b0;
      end
    end
  end

  assign status_read = read_status;

  assign cmd_start  = cmd_accept;
  assign cmd_opcode = ring_in_data[3:0];
  assign cmd_key_id = ring_in_data[5:4];
  assign cmd_group  = ring_in_data[6];
  assign cmd_bank   = ring_in_data[8:7];
  assign cmd_row    = ring_in_data[11:9];
  assign cmd_seq    = ring_in_data[15:14];
  assign arg_addr   = arg_addr_q;
  assign arg_pn     = arg_pn_q;

  // ---------------------------------------------------------------------------
  // Register reads
  // ---------------------------------------------------------------------------

  logic [15:0] status_value;
  logic [15:0] read_value;

  assign status_value = {status_new_q, core_ready, core_enabled, status_refused_q, core_in_reset,
                         cmd_busy, status_seq, status_opcode, status_code};

  always_comb begin
    case (frame_reg_q)
      REG_ID:              read_value = ID_VALUE;
      REG_ARG_ADDR + 8'd0: read_value = arg_addr_q[0];
      REG_ARG_ADDR + 8'd1: read_value = arg_addr_q[1];
      REG_ARG_ADDR + 8'd2: read_value = arg_addr_q[2];
      REG_ARG_PN + 8'd0:   read_value = arg_pn_q[0];
      REG_ARG_PN + 8'd1:   read_value = arg_pn_q[1];
      REG_ARG_PN + 8'd2:   read_value = arg_pn_q[2];
      REG_CMD:             read_value = cmd_q;
      REG_STATUS:          read_value = status_value;
      REG_KEY_ADDR:        read_value = {5'd0, status_key_addr};
      REG_ERRORS:          read_value = {13'd0, core_errors};
      REG_NODE:            read_value = {enumerated_q, 9'd0, node_addr_q};
      // reserved for the multiple-hit flag
      REG_SPARE0:          read_value = 16'd0;
      default:             read_value = 16'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Forwarding register
  // ---------------------------------------------------------------------------

  logic        out_valid_q;
  logic [15:0] out_data_q;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_enum) begin
      out_data_q <= {RING_ENUM, header_node + 6'd1, ring_in_data[7:0]};
    end else if (header_read) begin
      out_data_q <= {RING_READ_REPLY, ring_in_data[13:0]};
    end else if (data_word && frame_read_q) begin
      out_data_q <= read_value;
    end else begin
      out_data_q <= ring_in_data;
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

endmodule
