// ---------------------------------------------------------------------------
// kc_sync.sv : two-stage level synchroniser
// ---------------------------------------------------------------------------
module kc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Each bit is an independent level. The first stage may go metastable and
  // is given a full cycle to settle, so the two stages carry no reset.
  logic [WIDTH-1:0] meta_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    meta_q <= d;
    sync_q <= meta_q;
  end

  assign q = sync_q;

endmodule
