// ---------------------------------------------------------------------------
// kc_pkg.sv : shared codes and widths of the key cache
// ---------------------------------------------------------------------------
package kc_pkg;

  // sizes
  localparam int WAYS          = 2;
  localparam int WAY_BITS      = 1;
  localparam int BANKS         = 4;
  localparam int BUCKET_BITS   = 7;
  localparam int KEY_ADDR_BITS = 2 + BUCKET_BITS + WAY_BITS + 1;
  localparam int ADDR_BITS     = 48;
  localparam int PN_BITS       = 48;
  localparam int TAG_BITS      = 16;
  localparam int ENTRY_BITS    = 9;
  localparam int TAG_DATA_BITS = 57;
  localparam int CHECK_BITS    = 7;
  localparam int WORD_BITS     = 64;
  localparam int COUNTER_CODE_BITS = PN_BITS + CHECK_BITS;
  localparam int LATENCY       = 12;

  // scan chains
  localparam int BANK_CHAINS   = 4;
  localparam int LOOKUP_CHAINS = 6;
  localparam int TOP_CHAINS    = 5;
  localparam int SCAN_CHAINS   = BANKS * BANK_CHAINS + LOOKUP_CHAINS + TOP_CHAINS;

  // drop reasons and bank result codes
  localparam logic [2:0] DROP_ACCEPT    = 3'd0;
  localparam logic [2:0] DROP_MISS      = 3'd1;
  localparam logic [2:0] DROP_NO_KEY    = 3'd2;
  localparam logic [2:0] DROP_REPLAY    = 3'd3;
  localparam logic [2:0] DROP_ECC       = 3'd4;
  localparam logic [2:0] DROP_NOT_READY = 3'd5;

  // pipeline operations
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_PROBE  = 3'd1;
  localparam logic [2:0] OP_WRITE  = 3'd2;
  localparam logic [2:0] OP_MATRIX = 3'd3;
  localparam logic [2:0] OP_NONE   = 3'd7;

  // entry state {current slot, other slot}
  localparam logic [1:0] OTHER_EMPTY = 2'd1;
  localparam logic [1:0] OTHER_NEW   = 2'd2;
  localparam logic [1:0] OTHER_OLD   = 2'd3;
  localparam logic [2:0] STATE_INVALID = 3'b000;

  // ring frame types
  localparam logic [1:0] RING_ENUM       = 2'd0;
  localparam logic [1:0] RING_WRITE      = 2'd1;
  localparam logic [1:0] RING_READ       = 2'd2;
  localparam logic [1:0] RING_READ_REPLY = 2'd3;

  // ring registers
  localparam logic [7:0] REG_ID       = 8'h00;
  localparam logic [7:0] REG_ARG_ADDR = 8'h01;
  localparam logic [7:0] REG_ARG_PN   = 8'h04;
  localparam logic [7:0] REG_CMD      = 8'h07;
  localparam logic [7:0] REG_STATUS   = 8'h08;
  localparam logic [7:0] REG_KEY_ADDR = 8'h09;
  localparam logic [7:0] REG_ERRORS   = 8'h0A;
  localparam logic [7:0] REG_NODE     = 8'h0B;
  localparam logic [7:0] REG_SPARE0   = 8'h0C;
  localparam logic [7:0] REG_SPARE1   = 8'h0D;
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
  localparam logic [3:0] STATUS_NONE       = 4'd0;
  localparam logic [3:0] STATUS_OK         = 4'd1;
  localparam logic [3:0] STATUS_TABLE_FULL = 4'd2;
  localparam logic [3:0] STATUS_NOT_FOUND  = 4'd3;
  localparam logic [3:0] STATUS_NOT_READY  = 4'd4;
  localparam logic [3:0] STATUS_CORE_RESET = 4'd5;
  localparam logic [3:0] STATUS_BAD_OPCODE = 4'd6;
  localparam logic [3:0] STATUS_SWEPT      = 4'd7;

  // timing of the install engine
  localparam int SWEEP_CYCLES  = 128;
  localparam int DRAIN_CYCLES  = 16;
  localparam int PROMOTE_DEPTH = 4;

endpackage
