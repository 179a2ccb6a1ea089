// ---------------------------------------------------------------------------
// scan_shift_tb.sv : random pattern through every scan chain
// ---------------------------------------------------------------------------
// SCAN_DUT, SCAN_CHAINS, SCAN_CYCLES and SCAN_TOP come from a file of
// defines that the check writes ahead of this one, and SCAN_PROBES, where
// it watches flip-flops, with the QN of each.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int CYCLES = `SCAN_CYCLES;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = 'x;
  wire  [CHAINS-1:0] scan_out;

  // shift at 100 MHz on both clocks
  always #5 clk = ~clk;

`ifdef SCAN_TOP
  // Test mode bypasses the reset synchronisers.
  `SCAN_DUT dut (
    .clk        (clk),
    .ring_clk   (clk),
    .rst_n      (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  `SCAN_DUT dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

`ifdef SCAN_PROBES
  wire [`SCAN_PROBE_COUNT-1:0] probe = `SCAN_PROBES;
`endif

  // Each falling edge shows the outputs after the last rising edge, then
  // sets the next pattern bits. The first bits before any pattern are
  // unknown, so a chain of N flip-flops shows X for exactly N lines.
  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
`ifdef SCAN_PROBES
      $display("PROBE %0d %b", cycle, probe);
`endif
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = $urandom_range(1);
      end
    end
    $display("SHIFT done");
    $finish;
  end

endmodule
