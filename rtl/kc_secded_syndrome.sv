// ---------------------------------------------------------------------------
// kc_secded_syndrome.sv : SEC-DED syndrome of a stored word
// ---------------------------------------------------------------------------
module kc_secded_syndrome #(
  parameter int DATA = 57
) (
  input  logic [DATA-1:0] data,
  input  logic [6:0]      check,
  output logic [6:0]      syndrome
);

  logic [6:0] expected;

  kc_secded_enc #(
    .DATA (DATA)
  ) u_enc (
    .data  (data),
    .check (expected)
  );

  // Bits 5:0 give the Hamming position of a single error. Bit 6 is set when
  // the overall parity of the whole word fails.
  assign syndrome[5:0] = expected[5:0] ^ check[5:0];
  assign syndrome[6]   = ^{data, check};

endmodule
