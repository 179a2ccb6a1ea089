// ---------------------------------------------------------------------------
// kc_secded_enc.sv : SEC-DED check bit encoder
// ---------------------------------------------------------------------------
module kc_secded_enc #(
  parameter int DATA = 57
) (
  input  logic [DATA-1:0] data,
  output logic [6:0]      check
);

  // Data bit i sits at the i-th Hamming position that is not a power of two
  // (3, 5, 6, 7, 9, ...). Check bit j covers every position with bit j set.
  function automatic logic [5:0][DATA-1:0] cover_masks();
    int position;
    position = 2;
    cover_masks = '0;
    for (int i = 0; i < DATA; i++) begin
      position++;
      while ((position & (position - 1)) == 0)
        position++;
      for (int j = 0; j < 6; j++)
        cover_masks[j][i] = position[j];
    end
  endfunction

  localparam logic [5:0][DATA-1:0] COVER = cover_masks();

  // Hamming bits
  for (genvar j = 0; j < 6; j++) begin : g_hamming
    assign check[j] = ^(data & COVER[j]);
  end

  // overall parity
  assign check[6] = ^{data, check[5:0]};

endmodule
