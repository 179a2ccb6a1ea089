// ---------------------------------------------------------------------------
// DFFASRHQNx1_ASAP7_75t_R.v : simulation model of the kit's set/reset flop
// ---------------------------------------------------------------------------
module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;
  end

endmodule
