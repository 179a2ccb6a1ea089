// ---------------------------------------------------------------------------
// fakeram7_128x64.sv : simulation model of the single-port macro
// ---------------------------------------------------------------------------
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];
  logic [63:0] stored;

  assign stored = memory[addr_in];

  // write, or read with the bench's fault mask
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    else if (ce_in) begin
      if (kc_fault_pkg::tag_fault.exists(stored[47:0]))
        rd_out <= stored ^ kc_fault_pkg::tag_fault[stored[47:0]];
      else
        rd_out <= stored;
    end
  end

endmodule
