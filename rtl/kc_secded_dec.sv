// ---------------------------------------------------------------------------
// kc_secded_dec.sv : SEC-DED decoder in one cycle
// ---------------------------------------------------------------------------
module kc_secded_dec #(
  parameter int DATA = 57
) (
  input  logic [DATA-1:0] data,
  input  logic [6:0]      check,
  output logic [DATA-1:0] corrected,
  output logic            single_error,
  output logic            double_error
);

  logic [6:0] syndrome;

  kc_secded_syndrome #(
    .DATA (DATA)
  ) u_syndrome (
    .data     (data),
    .check    (check),
    .syndrome (syndrome)
  );

  kc_secded_correct #(
    .DATA (DATA)
  ) u_correct (
    .data         (data),
    .syndrome     (syndrome),
    .corrected    (corrected),
    .single_error (single_error),
    .double_error (double_error)
  );

endmodule
