// ---------------------------------------------------------------------------
// xcheck_no_reset.sv : reset never asserted
// ---------------------------------------------------------------------------
// Both resets stay high from the start, so every register keeps its unknown
// start value and the check must find unknown control outputs.
`define XCHECK_RESET_CYCLES 0
`define XCHECK_RING_RESET_CYCLES 0
