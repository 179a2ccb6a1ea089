// ---------------------------------------------------------------------------
// fakeregfile_128x64.sv : simulation model of the 1R1W macro
// ---------------------------------------------------------------------------
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];
  logic [63:0] stored;

  assign stored = memory[raddr_in];

  // read with the bench's fault mask
  // A write to the same word at the same edge lands after this read, so the
  // old word is returned.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (kc_fault_pkg::counter_fault.exists(stored[47:0]))
        rdata_out <= stored ^ kc_fault_pkg::counter_fault[stored[47:0]];
      else
        rdata_out <= stored;
    end
  end

  // masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
