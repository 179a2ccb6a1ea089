// ---------------------------------------------------------------------------
// kc_bank_hash.sv : GF(2) bucket hash with matrix registers
// ---------------------------------------------------------------------------
module kc_bank_hash
  import kc_pkg::*;
(
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   write,
  input  logic [2:0]             row,
  input  logic [ADDR_BITS-1:0]   address,
  output logic [BUCKET_BITS-1:0] bucket
);

  // one gated row register per bucket bit
  for (genvar i = 0; i < BUCKET_BITS; i++) begin : g_row
    logic                 row_clk;
    logic [ADDR_BITS-1:0] row_bits;

    kc_clock_gate u_gate (
      .clk     (clk),
      .en      (write && row == 3'(i)),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_bits <= address;
    end

    assign bucket[i] = ^(row_bits & address);
  end

endmodule
