// ---------------------------------------------------------------------------
// kc_reset_sync.sv : reset synchroniser with scan bypass
// ---------------------------------------------------------------------------
module kc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  // The kit flop has only an inverted output. The first stage is cleared and
  // the second stage is set by the reset, so that each inversion cancels and
  // no gate sits between the stages: QN of the second stage is the released
  // reset.
  logic first_qn;
  logic second_qn;

  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_async_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_async_n),
    .QN     (second_qn)
  );

  // scan shift takes the raw reset
  assign rst_sync_n = test_mode ? rst_async_n : second_qn;

endmodule
