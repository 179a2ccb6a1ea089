# ---------------------------------------------------------------------------
# stages.tcl : stage settings that a level's setup may override
# ---------------------------------------------------------------------------

# Slack that repair aims to keep after the tree, at global route and on
# extracted wires, in ps. The hold margin covers the few ps by which a
# block's hold reads worse in flat timing at the top.
set ::level_setup_margin     10
set ::level_hold_margin      15

# clock tree, in ps
set ::level_clock_slew       60
set ::level_clock_skew       30

# global routing: share of each layer's tracks held back
set ::level_route_adjustment 0.25

# Detailed routing starts only from global routes whose setup slack, after
# repair, is at least this, in ps; below it the stage stops.
set ::level_route_slack_floor -40
