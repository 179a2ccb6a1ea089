# ---------------------------------------------------------------------------
# setup.tcl : top-level settings for every stage
# ---------------------------------------------------------------------------

set ::level_top             kc_slice
set ::level_macros          {}
set ::level_blocks          {kc_bank kc_lookup}
set ::level_clocks          {clk ring_clk}

# floorplan
# The west column, the strips, the middle channel and the channel west of
# the lookup/replay partition are 44 rows or 220 sites, the most under
# 12 um. The channel east of it takes up what the 2:1 outline leaves.
set ::level_strip           11.88
set ::level_channel         11.88
set ::level_channel_max     12.0
set ::level_channel_min     6.0
set ::level_tap_distance    25
set ::level_block_halo      {0.54 0.54}

# lookup port registers (edges 1 and 12), placed in the west column
set ::level_west_column     {u_iface.in_* u_iface.out_* u_iface.ready_q*}

# partitions: instance, master, orientation, place in the plan's drawing
set ::level_partitions {
  u_bank0  {kc_bank   R0   north_west}
  u_bank1  {kc_bank   MY   north_east}
  u_bank2  {kc_bank   MX   south_west}
  u_bank3  {kc_bank   R180 south_east}
  u_lookup {kc_lookup R0   middle}
}

# layers
set ::level_min_layer       M2
set ::level_max_layer       M7
set ::level_min_clock_layer M4
set ::level_pin_layers      {top M5 bottom M5 left M4 right M4}

# ports by edge
# The lookup interface takes the middle 48 um of the west edge.
set ::level_lookup_pins {
  lkp_req_valid lkp_req_key_id* lkp_req_group lkp_req_addr* lkp_req_pn* lkp_req_tag*
  lkp_ready lkp_rsp_valid lkp_rsp_hit lkp_rsp_drop* lkp_rsp_key_addr* lkp_rsp_tag*
}
set ::level_lookup_pin_span 48.0
set ::level_pins {
  bottom {clk rst_n ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}
  top    {scan_en test_mode scan_in* scan_out*}
}

# signal pins as release 1.2 placed them
set ::level_pin_list flow/kc_slice/top.pins

# power grid: strap width and pitch of each net, um
# M7 straps cross the partitions and land on their M6 pins. The channel
# cells hang on thin M1 and M2 rails, so each net has an M7 strap every
# 5.4 um, and no cell is more than 2.7 um of rail away from one. M8 and M9
# carry power alone, fine enough that every 16 um bump pad above covers two
# M9 straps of its own net.
set ::level_m7_strap        {0.544 5.4}
set ::level_m8_strap        {1.6 8.0}
set ::level_m9_strap        {1.6 8.0}

# Bumps stand for the chip's supply: pads 16 um wide, every 50 um on each
# rail in both directions, VDD and VSS columns 25 um apart. Each entry gives
# the centre of the first pad of a net. The sign-off configuration lists the
# same pads as points on their M9 straps.
set ::level_bump_pitch      50.0
set ::level_bump_pad        16.0
set ::level_bumps           {VDD {25.0 16.15} VSS {50.0 16.15}}

# Power of each partition copy for the top's own drop estimate, W, as the
# sign-off configuration gives it: a bank's six macros at 2 mW a single-port
# and 3 mW a 1R1W macro with 2.6 mW of cells, and the lookup/replay
# partition's own measured power.
set ::level_block_power     {kc_bank 0.0186 kc_lookup 0.0046}

# scan: the top's chains follow the sixteen bank and six lookup chains
set ::level_scan_enable     scan_en
set ::level_scan_domains    {clk 4 ring_clk 1}
set ::level_scan_first      22
set ::level_chain_max       600
set ::level_scan_skip       {*u_sync_*}

# placement
set ::level_place_density   0.60
