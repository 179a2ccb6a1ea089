// ---------------------------------------------------------------------------
// kc_fault_pkg.sv : read fault masks for the memory models
// ---------------------------------------------------------------------------
package kc_fault_pkg;

  // XOR masks applied on read, keyed by the stored bits 47:0 of a word
  logic [63:0] tag_fault     [logic [47:0]];
  logic [63:0] counter_fault [logic [47:0]];

endpackage
