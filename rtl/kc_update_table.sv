// ---------------------------------------------------------------------------
// kc_update_table.sv : in-flight counter updates for the replay bypass
// ---------------------------------------------------------------------------
module kc_update_table #(
  parameter int DEPTH      = 7,
  parameter int BANKS      = 4,
  parameter int LOCAL_BITS = 8,
  parameter int VALUE_BITS = 48
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_en,

  // new entry from cycle 9, key {bank, bucket and way, slot}
  input  logic                             load,
  input  logic                             enter,
  input  logic [$clog2(BANKS)+LOCAL_BITS:0] enter_key_addr,
  input  logic [VALUE_BITS-1:0]            enter_value,

  // match in cycle 8
  input  logic [BANKS-1:0][LOCAL_BITS-1:0] match_local,
  input  logic [BANKS-1:0][1:0]            match_pick,
  output logic                             match_any,
  output logic [VALUE_BITS-1:0]            match_value,

  // writer one ahead, for cycle 9
  output logic                             head_valid,
  output logic [VALUE_BITS-1:0]            head_value
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int KEY_BITS  = BANK_BITS + LOCAL_BITS + 1;

  logic [DEPTH-1:0]                 valid;
  logic [DEPTH-1:0][KEY_BITS-1:0]   key_addr;
  logic [DEPTH-1:0][VALUE_BITS-1:0] value;
  logic                             gate_enable;
  logic                             gated_clk;
  logic [DEPTH-1:0]                 hit;
  logic [DEPTH-1:0]                 newest_hit;

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // Valid bits stay on the free clock so that the last entry still drains
  // while the data registers are gated off.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[DEPTH-2:0], enter};
    end
  end

  // data gate
  assign gate_enable = load | (|valid[DEPTH-2:0]);

  kc_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_enable),
    .test_en (test_en),
    .gclk    (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    key_addr <= {key_addr[DEPTH-2:0], enter_key_addr};
    value    <= {value[DEPTH-2:0], enter_value};
  end

  assign head_valid = valid[0];
  assign head_value = value[0];

  // ---------------------------------------------------------------------------
  // One-hot match, newest entry first
  // ---------------------------------------------------------------------------

  // Each entry compares its bucket and way with the result of its own bank,
  // straight from the registers. Only the picked slot comes late from the
  // bank merge, so the compare is off the critical path.
  for (genvar i = 0; i < DEPTH; i++) begin : g_hit
    logic [BANK_BITS-1:0]  entry_bank;
    logic [LOCAL_BITS-1:0] entry_local;
    logic                  entry_slot;

    assign entry_bank  = key_addr[i][KEY_BITS-1 -: BANK_BITS];
    assign entry_local = key_addr[i][LOCAL_BITS:1];
    assign entry_slot  = key_addr[i][0];
    assign hit[i]      = valid[i] & (match_local[entry_bank] == entry_local) & match_pick[entry_bank][entry_slot];
  end

  assign newest_hit[0] = hit[0];

  for (genvar i = 1; i < DEPTH; i++) begin : g_newest
    assign newest_hit[i] = hit[i] & ~(|hit[i-1:0]);
  end

  always_comb begin
    match_value = '0;
    for (int i = 0; i < DEPTH; i++) begin
      match_value = match_value | ({VALUE_BITS{newest_hit[i]}} & value[i]);
    end
  end

  assign match_any = |hit;

endmodule
