# ---------------------------------------------------------------------------
# kc_slice.g1300.toml : sign-off of the top level, 1.3 GHz grade
# ---------------------------------------------------------------------------

include = ["signoff/kc_slice.g1300.limits.toml", "signoff/kc_slice.$partitions.toml"]
name    = "kc_slice-g1300"
design  = "designs/kc_slice_g1300.json"

# Five partitions and 360,000 fillers make every tool slower than on a block.
patience = 3

# The partitions enter by their views from their own builds (views), or by
# name alone (boxes) where those builds are not there, as in an early run on
# a fresh checkout: -D partitions=boxes.
[vars]
partitions = "g1300.views"

[files]
synth = "build/g1300/kc_slice/synth.v"
def   = "build/g1300/kc_slice/final.def"
gds   = "build/g1300/kc_slice/final.gds"

# modes
[[mode]]
name = "func"
sdc  = ["constraints/kc_slice.g1300.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kc_slice.g1300.shift.sdc"]

# bank memories, with the project's own models
[[macro]]
name  = "fakeram7_128x64"
model = ["model/kc_fault_pkg.sv", "model/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["model/kc_fault_pkg.sv", "model/fakeregfile_128x64.sv"]

# scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched by location after global placement"

# ===========================================================================
# Crossings
# ===========================================================================

# resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "each reset port is released through a two-stage synchroniser in its own domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronisers, and the tester changes the resets only between shifts"

# command handshake, ring_clk to clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_sync.ring_cmd_req_q", "u_ring_sync.ring_sts_ack_q"]
reason = "command request and status acknowledge levels"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_sync.ring_cmd_opcode_q", "u_ring_sync.ring_cmd_key_id_q", "u_ring_sync.ring_cmd_group_q",
          "u_ring_sync.ring_cmd_bank_q", "u_ring_sync.ring_cmd_row_q", "u_ring_sync.ring_cmd_seq_q",
          "u_ring_sync.ring_cmd_addr_q", "u_ring_sync.ring_cmd_pn_q"]
reason = "command fields, held while the request is up and taken once the synchronised request is seen"

# status handshake and core levels, clk to ring_clk
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_sync.core_cmd_ack_q", "u_ring_sync.core_sts_req_q", "u_ring_sync.core_busy_q",
          "u_ring_sync.core_level_q"]
reason = "command acknowledge, status request, core-busy and the core levels (in reset, enabled, ready, errors), one synchroniser per bit"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_sync.core_sts_code_q", "u_ring_sync.core_sts_opcode_q", "u_ring_sync.core_sts_seq_q",
          "u_ring_sync.core_sts_key_addr_q"]
reason = "status fields, held while the status request is up and taken once the synchronised request is seen"

# ===========================================================================
# Port budgets the locked limits leave open
# ===========================================================================

# scan ports in the functional mode, where only their paths to and from the
# partitions' chains are live
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.1923]
output_ns = [0.0, 0.1923]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# shift: scan ports 40% of the 10 ns cycle, every other port 30%
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 10

# ===========================================================================
# Power sources
# ===========================================================================

# The chip's bumps stand for the supply: pads about 16 um wide, every 50 um
# on each rail in both directions, VDD and VSS columns alternating 25 um
# apart (VDD at x = 25 + 50k um, VSS at x = 50 + 50k um, rows at
# y = 16.15, 66.15 and 116.15 um). Each pad feeds the M9 straps of its net
# that it covers, at its middle and 6 um to either side along them. The two
# lists are written by scripts/power_sources.py from the final layout.
[power]
# Sign-off counts no power inside the partitions, whose timing views carry
# none, so each copy gets its own here. A bank draws 16 mW in its six macros
# (2 mW a single-port and 3 mW a 1R1W macro, as specified for the drop) and
# 2.7 mW in its cells, and the lookup/replay partition 4.9 mW, as the grade's
# own runs measured them at 1.3 GHz.
macro_mw.kc_bank   = 18.7
macro_mw.kc_lookup = 4.9
sources.VDD = [
  ["M9", 22.0, 10.15], ["M9", 30.0, 10.15], ["M9", 70.0, 10.15], ["M9", 78.0, 10.15], ["M9", 118.0, 10.15], ["M9", 126.0, 10.15], ["M9", 174.0, 10.15], ["M9", 182.0, 10.15], ["M9", 222.0, 10.15], ["M9", 230.0, 10.15],
  ["M9", 22.0, 16.15], ["M9", 30.0, 16.15], ["M9", 70.0, 16.15], ["M9", 78.0, 16.15], ["M9", 118.0, 16.15], ["M9", 126.0, 16.15], ["M9", 174.0, 16.15], ["M9", 182.0, 16.15], ["M9", 222.0, 16.15], ["M9", 230.0, 16.15],
  ["M9", 22.0, 22.15], ["M9", 30.0, 22.15], ["M9", 70.0, 22.15], ["M9", 78.0, 22.15], ["M9", 118.0, 22.15], ["M9", 126.0, 22.15], ["M9", 174.0, 22.15], ["M9", 182.0, 22.15], ["M9", 222.0, 22.15], ["M9", 230.0, 22.15],
  ["M9", 22.0, 60.15], ["M9", 30.0, 60.15], ["M9", 70.0, 60.15], ["M9", 78.0, 60.15], ["M9", 118.0, 60.15], ["M9", 126.0, 60.15], ["M9", 174.0, 60.15], ["M9", 182.0, 60.15], ["M9", 222.0, 60.15], ["M9", 230.0, 60.15],
  ["M9", 22.0, 66.15], ["M9", 30.0, 66.15], ["M9", 70.0, 66.15], ["M9", 78.0, 66.15], ["M9", 118.0, 66.15], ["M9", 126.0, 66.15], ["M9", 174.0, 66.15], ["M9", 182.0, 66.15], ["M9", 222.0, 66.15], ["M9", 230.0, 66.15],
  ["M9", 22.0, 72.15], ["M9", 30.0, 72.15], ["M9", 70.0, 72.15], ["M9", 78.0, 72.15], ["M9", 118.0, 72.15], ["M9", 126.0, 72.15], ["M9", 174.0, 72.15], ["M9", 182.0, 72.15], ["M9", 222.0, 72.15], ["M9", 230.0, 72.15],
  ["M9", 22.0, 110.15], ["M9", 30.0, 110.15], ["M9", 70.0, 110.15], ["M9", 78.0, 110.15], ["M9", 118.0, 110.15], ["M9", 126.0, 110.15], ["M9", 174.0, 110.15], ["M9", 182.0, 110.15], ["M9", 222.0, 110.15], ["M9", 230.0, 110.15],
  ["M9", 22.0, 116.15], ["M9", 30.0, 116.15], ["M9", 70.0, 116.15], ["M9", 78.0, 116.15], ["M9", 118.0, 116.15], ["M9", 126.0, 116.15], ["M9", 174.0, 116.15], ["M9", 182.0, 116.15], ["M9", 222.0, 116.15], ["M9", 230.0, 116.15],
]
sources.VSS = [
  ["M9", 42.0, 10.15], ["M9", 50.0, 10.15], ["M9", 58.0, 10.15], ["M9", 98.0, 10.15], ["M9", 106.0, 10.15], ["M9", 146.0, 10.15], ["M9", 154.0, 10.15], ["M9", 194.0, 10.15], ["M9", 202.0, 10.15], ["M9", 42.0, 16.15],
  ["M9", 50.0, 16.15], ["M9", 58.0, 16.15], ["M9", 98.0, 16.15], ["M9", 106.0, 16.15], ["M9", 146.0, 16.15], ["M9", 154.0, 16.15], ["M9", 194.0, 16.15], ["M9", 202.0, 16.15], ["M9", 42.0, 22.15], ["M9", 50.0, 22.15],
  ["M9", 58.0, 22.15], ["M9", 98.0, 22.15], ["M9", 106.0, 22.15], ["M9", 146.0, 22.15], ["M9", 154.0, 22.15], ["M9", 194.0, 22.15], ["M9", 202.0, 22.15], ["M9", 42.0, 60.15], ["M9", 50.0, 60.15], ["M9", 58.0, 60.15],
  ["M9", 98.0, 60.15], ["M9", 106.0, 60.15], ["M9", 146.0, 60.15], ["M9", 154.0, 60.15], ["M9", 194.0, 60.15], ["M9", 202.0, 60.15], ["M9", 42.0, 66.15], ["M9", 50.0, 66.15], ["M9", 58.0, 66.15], ["M9", 98.0, 66.15],
  ["M9", 106.0, 66.15], ["M9", 146.0, 66.15], ["M9", 154.0, 66.15], ["M9", 194.0, 66.15], ["M9", 202.0, 66.15], ["M9", 42.0, 72.15], ["M9", 50.0, 72.15], ["M9", 58.0, 72.15], ["M9", 98.0, 72.15], ["M9", 106.0, 72.15],
  ["M9", 146.0, 72.15], ["M9", 154.0, 72.15], ["M9", 194.0, 72.15], ["M9", 202.0, 72.15], ["M9", 42.0, 110.15], ["M9", 50.0, 110.15], ["M9", 58.0, 110.15], ["M9", 98.0, 110.15], ["M9", 106.0, 110.15], ["M9", 146.0, 110.15],
  ["M9", 154.0, 110.15], ["M9", 194.0, 110.15], ["M9", 202.0, 110.15], ["M9", 42.0, 116.15], ["M9", 50.0, 116.15], ["M9", 58.0, 116.15], ["M9", 98.0, 116.15], ["M9", 106.0, 116.15], ["M9", 146.0, 116.15], ["M9", 154.0, 116.15],
  ["M9", 194.0, 116.15], ["M9", 202.0, 116.15],
]
