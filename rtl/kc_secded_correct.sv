// ---------------------------------------------------------------------------
// kc_secded_correct.sv : SEC-DED correction from a syndrome
// ---------------------------------------------------------------------------
module kc_secded_correct #(
  parameter int DATA = 57
) (
  input  logic [DATA-1:0] data,
  input  logic [6:0]      syndrome,
  output logic [DATA-1:0] corrected,
  output logic            single_error,
  output logic            double_error
);

  // Hamming position of each data bit, as in the encoder
  function automatic logic [DATA-1:0][5:0] data_positions();
    int position;
    position = 2;
    for (int i = 0; i < DATA; i++) begin
      position++;
      while ((position & (position - 1)) == 0)
        position++;
      data_positions[i] = 6'(position);
    end
  endfunction

  localparam logic [DATA-1:0][5:0] POSITION = data_positions();
  localparam logic [5:0]           LAST     = POSITION[DATA-1];

  logic parity_error;
  logic hamming_error;
  logic out_of_range;

  assign parity_error  = syndrome[6];
  assign hamming_error = |syndrome[5:0];

  // flip the data bit the syndrome points to
  for (genvar i = 0; i < DATA; i++) begin : g_flip
    assign corrected[i] = data[i] ^ (parity_error && syndrome[5:0] == POSITION[i]);
  end

  // A syndrome above the last used position can only come from three or
  // more flipped bits, so it is reported as uncorrectable.
  if (LAST == 6'd63) begin : g_full
    assign out_of_range = 1'b0;
  end
  else begin : g_short
    assign out_of_range = syndrome[5:0] > LAST;
  end

  assign single_error = parity_error && !out_of_range;
  assign double_error = (hamming_error && !parity_error) || (parity_error && out_of_range);

endmodule
