# ---------------------------------------------------------------------------
# clock.tcl : lookup/replay clock tree
# ---------------------------------------------------------------------------

set flavour [primary_flavour]

# The tree runs on M5, not on the platform's average clock layer.
set_wire_rc -clock -layer M5

clock_tree_synthesis \
  -buf_list   [list BUFx4_ASAP7_75t_$flavour BUFx6f_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour] \
  -root_buf   BUFx12f_ASAP7_75t_$flavour \
  -max_slew   $::level_clock_slew \
  -max_skew   $::level_clock_skew \
  -no_inverters
