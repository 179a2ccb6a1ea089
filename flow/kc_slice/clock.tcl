# ---------------------------------------------------------------------------
# clock.tcl : top clock trees balanced against the partitions
# ---------------------------------------------------------------------------

set flavour [primary_flavour]

# The tree runs on M5 in the channels, as inside the partitions.
set_wire_rc -clock -layer M5

# Each partition's clock pin is a sink with the insertion delay that its
# timing view gives, so the tree reaches it that much earlier than the top's
# own flip-flops, and the flip-flops inside line up with those outside.
clock_tree_synthesis \
  -buf_list   [list BUFx4_ASAP7_75t_$flavour BUFx6f_ASAP7_75t_$flavour BUFx8_ASAP7_75t_$flavour] \
  -root_buf   BUFx12f_ASAP7_75t_$flavour \
  -max_slew   $::level_clock_slew \
  -max_skew   $::level_clock_skew \
  -no_inverters
