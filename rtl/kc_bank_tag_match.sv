// ---------------------------------------------------------------------------
// kc_bank_tag_match.sv : tag correction, address and key ID match
// ---------------------------------------------------------------------------
module kc_bank_tag_match
  import kc_pkg::*;
(
  input  logic [TAG_DATA_BITS-1:0] data,
  input  logic [CHECK_BITS-1:0]    syndrome,
  input  logic [ADDR_BITS-1:0]     address,
  input  logic [1:0]               key_id,
  output logic                     hit,
  output logic                     occupied,
  output logic                     uncorrectable,
  output logic                     corrected_error,
  output logic [1:0]               slot_match,
  output logic [ENTRY_BITS-1:0]    entry
);

  logic [TAG_DATA_BITS-1:0] word;
  logic                     current;
  logic [1:0]               other;
  logic [1:0]               live;

  kc_secded_correct #(
    .DATA (TAG_DATA_BITS)
  ) u_correct (
    .data         (data),
    .syndrome     (syndrome),
    .corrected    (word),
    .single_error (corrected_error),
    .double_error (uncorrectable)
  );

  // entry state
  assign entry   = word[56:48];
  assign current = word[50];
  assign other   = word[49:48];

  // State 3'b100 has other slot code 0 and reads like an invalid entry.
  assign occupied = other != 2'd0 && !uncorrectable;
  assign hit      = occupied && word[47:0] == address;

  // live slots: the current one, and the other one when new or old
  assign live[0] = occupied && (!current || other[1]);
  assign live[1] = occupied && (current || other[1]);

  // key ID match
  assign slot_match[0] = live[0] && word[52:51] == key_id;
  assign slot_match[1] = live[1] && word[55:54] == key_id;

endmodule
