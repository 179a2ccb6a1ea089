# ---------------------------------------------------------------------------
# kc_slice_eco2.tcl : multiple-hit flag added to the routed top
# ---------------------------------------------------------------------------

set level kc_slice
set_thread_count $::env(THREADS)
foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
source flow/$level/setup.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
source flow/eco/common.tcl

# One top database serves the base banks and the ECO 1 banks, so the
# partitions' timing views come from the folders that BLOCK_VIEWS names, and
# else from the base's.
set block_views {}
if {[info exists ::env(BLOCK_VIEWS)]} {
  foreach entry $::env(BLOCK_VIEWS) {
    lassign [split $entry =] name folder
    dict set block_views $name $folder
  }
}
rename block_dir base_block_dir
proc block_dir {block} {
  if {[dict exists $::block_views $block]} {
    return [dict get $::block_views $block]
  }
  base_block_dir $block
}

set revision [file tail $::env(BUILD_DIR)]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
file delete -force $reports/eco.drc

# ===========================================================================
# Base database
# ===========================================================================

# The base's final database is only read, with both corners behind the
# built tree.
read_kit_liberty {slow fast}
set ::clock_tree_built 1
read_db $::env(ECO_BASE)
read_constraints
set_kit_wires
set_level_layers
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set flavour [primary_flavour]

# every cell of the base but the fill, with its cell, place and orientation
set before {}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} continue
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "$revision: [dict size $before] placed instances in the base top"

# ===========================================================================
# Nets of the base design, found by cell and pin names
# ===========================================================================

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "$::revision: no instance $name in the base top"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[inst_of $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "$::revision: $name/$pin is on no net"
  }
  $iterm getNet
}

# An input port reaches the logic through its own buffer, which the netlist
# keeps, so the new loads hang on the buffer's output.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$::revision: no port $name"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# QN of a register, which holds the complement of its value
proc qn {name} {
  pin_net $name QN
}

# The core reset leaves its register through a buffer to a large fan-out,
# and the flag takes its reset after that buffer where there is one alone,
# because the register's own output lies on the slowest reset paths.
proc past_buffer {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  set buffer [[lindex $loads 0] getInst]
  if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
    puts "$::revision: [$net getName] drives no buffer alone, so the flag takes it directly"
    return $net
  }
  [$buffer findITerm Y] getNet
}

proc reg {base} {
  foreach suffix {{$_DFF_P_} {$_DFFE_PP_}} {
    set inst [[ord::get_db_block] findInst $base$suffix]
    if {$inst ne "NULL"} {
      return [$inst getName]
    }
  }
  error "$::revision: no register $base in the base top"
}

set old_read0 [pin_net [reg {u_ring_node.out_data_q[0]}] D]
set old_read1 [pin_net [reg {u_ring_node.out_data_q[1]}] D]

set nets [dict create \
  frame0       [qn [reg {u_ring_node.frame_reg_q[0]}]] \
  frame1       [qn [reg {u_ring_node.frame_reg_q[1]}]] \
  frame2       [qn [reg {u_ring_node.frame_reg_q[2]}]] \
  frame3       [qn [reg {u_ring_node.frame_reg_q[3]}]] \
  frame4       [qn [reg {u_ring_node.frame_reg_q[4]}]] \
  frame5       [qn [reg {u_ring_node.frame_reg_q[5]}]] \
  frame6       [qn [reg {u_ring_node.frame_reg_q[6]}]] \
  frame7       [qn [reg {u_ring_node.frame_reg_q[7]}]] \
  data_word    [qn [reg u_ring_node.data_word_q]] \
  frame_read   [qn [reg u_ring_node.frame_read_q]] \
  frame_write  [qn [reg u_ring_node.frame_write_q]] \
  in_valid     [port_net ring_in_valid] \
  in_data1     [port_net {ring_in_data[1]}] \
  test_mode    [port_net test_mode] \
  ring_reset   [port_net ring_rst_n] \
  ring_second  [pin_net u_ring_reset_sync.u_second QN] \
  old_read0    $old_read0 \
  old_read1    $old_read1 \
  state0       [qn [reg {u_install.state_q[0]}]] \
  state1       [qn [reg {u_install.state_q[1]}]] \
  state2       [qn [reg {u_install.state_q[2]}]] \
  state3       [qn [reg {u_install.state_q[3]}]] \
  pending      [qn [reg u_install.cmd_pending_q]] \
  opcode0      [qn [reg {u_ring_sync.core_cmd_opcode_q[0]}]] \
  opcode1      [qn [reg {u_ring_sync.core_cmd_opcode_q[1]}]] \
  opcode2      [qn [reg {u_ring_sync.core_cmd_opcode_q[2]}]] \
  opcode3      [qn [reg {u_ring_sync.core_cmd_opcode_q[3]}]] \
  top_reset    [past_buffer [qn [reg u_iface.top_rst_n_q]]]]
foreach bank {0 1 2 3} {
  dict set nets valid$bank [pin_net u_bank$bank res_valid]
  foreach bit {0 1 2} {
    dict set nets code$bank$bit [pin_net u_bank$bank "res_code\[$bit\]"]
  }
}

# ===========================================================================
# Registers of the revision
# ===========================================================================

# The new registers take their names from the revision's netlist, and that
# netlist may hold no other register that the base lacks.
set in [open $::env(ECO_NETLIST)]
set netlist [read $in]
close $in
set new_registers {}
foreach {- name} [regexp -all -inline {\s\\?(\S+\$_\w+_)\s} $netlist] {
  if {[$block findInst $name] eq "NULL"} {
    lappend new_registers $name
  }
}
proc revision_register {stem} {
  foreach name $::new_registers {
    if {[string match "$stem\$_*" $name]} {
      return $name
    }
  }
  error "$::revision: the revision's netlist has no new register $stem"
}
set mask_q     [revision_register u_ring_node.multi_hit_mask_q]
set flag_q     [revision_register u_install.multi_hit_q]
set ring_meta  [revision_register u_ring_sync.u_sync_multi_hit.meta_q]
set ring_sync  [revision_register u_ring_sync.u_sync_multi_hit.sync_q]
set core_meta  [revision_register u_ring_sync.u_sync_multi_hit_mask.meta_q]
set core_sync  [revision_register u_ring_sync.u_sync_multi_hit_mask.sync_q]
if {[llength $new_registers] != 6} {
  error "$revision: the revision's netlist has [llength $new_registers] new registers, not 6: $new_registers"
}

# ===========================================================================
# New cells
# ===========================================================================

set node_place   [list inst [reg {u_ring_node.frame_reg_q[2]}]]
set ring_place   [list inst [reg {u_ring_sync.u_sync_core_level.meta_q[0]}]]
set core_place   [list inst [reg u_ring_sync.u_sync_cmd_req.meta_q]]
set clear_place  [list inst [reg {u_ring_sync.core_cmd_opcode_q[0]}]]
set seen_place   [list inst [reg {u_install.errors_q[0]}]]
set flag_place   [list inst [reg u_iface.top_rst_n_q]]
set reset_place  [list inst u_ring_reset_sync.u_second]

# Each row: instance, cell, pins with their nets, and the cell or pin whose
# place it takes. A net is a key of the table above, or a new net named
# here. The flip-flops carry the names that synthesis gives the registers of
# the changed RTL, so that they pair with it. The functions:
#   ring side  MULTI_HIT decode, the read of flag and mask, the mask register
#   crossing   flag to ring_clk and mask to clk, two plain stages each
#   core side  two or more banks holding the address, the CLEAR_ERRORS
#              decode, and the sticky flag
set cells [list \
  [list eco2_reg_high   AND4x1  {A frame7 B frame6 C frame5 D frame4 Y eco2_reg_high}                 $node_place] \
  [list eco2_reg_low    NOR3x1  {A frame3 B frame2 C data_word Y eco2_reg_low}                         $node_place] \
  [list eco2_reg_hit    AND4x1  {A eco2_reg_high B eco2_reg_low C frame1 D frame0 Y eco2_reg_hit}      $node_place] \
  [list eco2_word_n     NAND2x1 {A eco2_reg_hit B in_valid Y eco2_word_n}                              $node_place] \
  [list eco2_read       NOR2x1  {A eco2_word_n B frame_read Y eco2_read}                               $node_place] \
  [list eco2_write      NOR2x1  {A eco2_word_n B frame_write Y eco2_write}                             $node_place] \
  [list eco2_mask       INVx1   {A eco2_mask_n Y eco2_mask}                                            $node_place] \
  [list eco2_flag       INVx1   {A eco2_ring_flag_n Y eco2_ring_flag}                                  $node_place] \
  [list eco2_read0      AO21x1  {A1 eco2_read A2 eco2_ring_flag B old_read0 Y eco2_read0}              [list inst [reg {u_ring_node.out_data_q[0]}]]] \
  [list eco2_read1      AO21x1  {A1 eco2_read A2 eco2_mask B old_read1 Y eco2_read1}                   [list inst [reg {u_ring_node.out_data_q[1]}]]] \
  [list eco2_keep       NOR2x1  {A eco2_write B eco2_mask_n Y eco2_keep}                               $node_place] \
  [list eco2_next       AO21x1  {A1 eco2_write A2 in_data1 B eco2_keep Y eco2_next}                    $node_place] \
  [list eco2_test_n     INVx1   {A test_mode Y eco2_test_n}                                            $reset_place] \
  [list eco2_reset      AO22x1  {A1 test_mode A2 ring_reset B1 eco2_test_n B2 ring_second Y eco2_ring_reset} $reset_place] \
  [list eco2_mask_d     AND2x2  {A eco2_ring_reset B eco2_next Y eco2_mask_d}                          $node_place] \
  [list $mask_q         SDFHx1  {D eco2_mask_d QN eco2_mask_n}                                         $node_place] \
  [list $ring_meta      DFFHQNx1 {D eco2_flag_core QN eco2_ring_meta_n}                                $ring_place] \
  [list eco2_ring_stage INVx1   {A eco2_ring_meta_n Y eco2_ring_meta}                                  $ring_place] \
  [list $ring_sync      DFFHQNx1 {D eco2_ring_meta QN eco2_ring_flag_n}                                $ring_place] \
  [list $core_meta      DFFHQNx1 {D eco2_mask QN eco2_core_meta_n}                                     $core_place] \
  [list eco2_core_stage INVx1   {A eco2_core_meta_n Y eco2_core_meta}                                  $core_place] \
  [list $core_sync      DFFHQNx1 {D eco2_core_meta QN eco2_core_mask_n}                                $core_place] \
  [list eco2_pairs      AO22x1  {A1 eco2_located0 A2 eco2_located1 B1 eco2_located2 B2 eco2_located3 Y eco2_pairs} $seen_place] \
  [list eco2_upper      OR2x2   {A eco2_located0 B eco2_located1 Y eco2_upper}                         $seen_place] \
  [list eco2_lower      OR2x2   {A eco2_located2 B eco2_located3 Y eco2_lower}                         $seen_place] \
  [list eco2_seen       AO21x1  {A1 eco2_upper A2 eco2_lower B eco2_pairs Y eco2_seen}                 $seen_place] \
  [list eco2_set        AND2x2  {A eco2_seen B eco2_core_mask_n Y eco2_set}                            $seen_place] \
  [list eco2_idle       AND4x1  {A state3 B state2 C state1 D state0 Y eco2_idle}                      $clear_place] \
  [list eco2_opcode     AND3x1  {A opcode3 B opcode0 C eco2_idle Y eco2_opcode}                        $clear_place] \
  [list eco2_ones       NOR3x1  {A opcode2 B opcode1 C pending Y eco2_ones}                            $clear_place] \
  [list eco2_clear      AND2x2  {A eco2_opcode B eco2_ones Y eco2_clear}                               $clear_place] \
  [list eco2_hold       NOR2x1  {A eco2_flag_n B eco2_clear Y eco2_hold}                               $flag_place] \
  [list eco2_any_n      NOR2x1  {A eco2_hold B eco2_set Y eco2_any_n}                                  $flag_place] \
  [list eco2_flag_d     NOR2x1  {A top_reset B eco2_any_n Y eco2_flag_d}                               $flag_place] \
  [list $flag_q         SDFHx1  {D eco2_flag_d QN eco2_flag_n}                                         $flag_place] \
  [list eco2_flag_core  INVx1   {A eco2_flag_n Y eco2_flag_core}                                       $flag_place]]

# A bank holds the address unless its result is MISS (1) or ECC (4), which
# is code bit 1 or equal bits 2 and 0. The gates stand at the bank's pins.
foreach bank {0 1 2 3} {
  set pins [list pin u_bank$bank res_valid]
  lappend cells \
    [list eco2_code$bank    XNOR2x1 [list A code${bank}2 B code${bank}0 Y eco2_code$bank] $pins] \
    [list eco2_located$bank OA21x2  [list A1 code${bank}1 A2 eco2_code$bank B valid$bank Y eco2_located$bank] $pins]
}

# ===========================================================================
# Edits
# ===========================================================================

# pins of every net before the edits
proc net_pins {net} {
  lsort [concat \
    [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[[$iterm getInst] getLocation]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# The two read bits of the ring node take their old next state through the
# new AND-OR gate, whose output now feeds the register.
foreach bit {0 1} {
  set iterm [[inst_of [reg "u_ring_node.out_data_q\[$bit\]"]] findITerm D]
  $iterm disconnect
}

# A new net takes its driver's name with a suffix, because a netlist may not
# name a cell and a net alike.
proc net_named {name} {
  if {![dict exists $::nets $name]} {
    dict set ::nets $name [odb::dbNet_create [ord::get_db_block] ${name}_net]
  }
  dict get $::nets $name
}

proc anchor_point {anchor} {
  lassign $anchor kind name pin
  if {$kind eq "inst"} {
    return [[inst_of $name] getLocation]
  }
  set box [[[inst_of $name] findITerm $pin] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set added {}
foreach row $cells {
  lassign $row name cell pins anchor
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "$::revision: no cell ${cell}_ASAP7_75t_$flavour"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [net_named $net]
  }
  dict set added $name [anchor_point $anchor]
}
foreach bit {0 1} {
  [[inst_of [reg "u_ring_node.out_data_q\[$bit\]"]] findITerm D] connect [net_named eco2_read$bit]
}

# Clock, scan enable and scan input of each new flip-flop come from the
# register beside it. A scan flip-flop goes into that register's chain just
# ahead of it, so no chain changes its domain.
set neighbours [dict create \
  $mask_q    [reg {u_ring_node.frame_reg_q[2]}] \
  $flag_q    [reg {u_install.errors_q[0]}] \
  $ring_meta [reg {u_ring_sync.u_sync_core_level.meta_q[0]}] \
  $ring_sync [reg {u_ring_sync.u_sync_core_level.meta_q[0]}] \
  $core_meta [reg u_ring_sync.u_sync_cmd_req.meta_q] \
  $core_sync [reg u_ring_sync.u_sync_cmd_req.meta_q]]
dict for {name neighbour} $neighbours {
  set inst [inst_of $name]
  set next [inst_of $neighbour]
  [$inst findITerm CLK] connect [[$next findITerm CLK] getNet]
  if {[$inst findITerm SI] eq "NULL"} continue
  if {[$next findITerm SI] eq "NULL"} {
    error "$::revision: $neighbour is on no scan chain"
  }
  [$inst findITerm SE] connect [[$next findITerm SE] getNet]
  set chain_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  [$inst findITerm SI] connect $chain_in
  [$next findITerm SI] connect [[$inst findITerm QN] getNet]
}

# ===========================================================================
# Placement
# ===========================================================================

# Fill is taken out only around the new cells, in a window that grows
# until it frees four times the area of the cells that go there, and every
# other cell is locked while they are legalised.
proc clear_fill {x y need} {
  set block [ord::get_db_block]
  set fill {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend fill [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set removed 0
  set freed 0.0
  foreach reach {2 4 6 9 12 16 20} {
    set reach_x [to_dbu $reach]
    set reach_y [to_dbu [expr {$reach / 4.0}]]
    set left {}
    foreach entry $fill {
      lassign $entry name x0 y0 x1 y1
      if {$x1 < $x - $reach_x || $x0 > $x + $reach_x || $y1 < $y - $reach_y || $y0 > $y + $reach_y} {
        lappend left $entry
        continue
      }
      set freed [expr {$freed + [microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
      odb::dbInst_destroy [$block findInst $name]
      incr removed
    }
    set fill $left
    if {$freed >= 4 * $need} break
  }
  return $removed
}

set need {}
dict for {name point} $added {
  set master [[inst_of $name] getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[dict exists $need $point]} {
    set area [expr {$area + [dict get $need $point]}]
  }
  dict set need $point $area
}
set fill_removed 0
dict for {point area} $need {
  incr fill_removed [clear_fill {*}$point $area]
}
puts "$revision: $fill_removed fill cells taken out around [dict size $added] new cells"

set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $added $name]} {
    $inst setLocation {*}[dict get $added $name]
    $inst setPlacementStatus PLACED
  } else {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [inst_of $name] setPlacementStatus $placement
}

# ===========================================================================
# Repair of the new logic
# ===========================================================================

# Only the new cells and nets may change: every cell and net of the base is
# held while repair runs on the placement's wire estimate.
estimate_parasitics -placement
set held_insts {}
set held_nets {}
foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]]} {
    lappend held_insts $inst
    $inst setDoNotTouch 1
  }
}
set new_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $pins_before [$net getName]]} {
    lappend held_nets $net
    $net setDoNotTouch 1
  }
}
repair_design
repair_timing -hold -hold_margin $::level_hold_margin
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# repair buffers join the new cells, with room made for them too
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]] && ![dict exists $added [$inst getName]] &&
      ![string match FILLER* [[$inst getMaster] getName]]} {
    set master [$inst getMaster]
    incr fill_removed [clear_fill {*}[$inst getLocation] [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]]
  }
}
set status {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] || [string match FILLER* [[$inst getMaster] getName]]} {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name placement} $status {
  [inst_of $name] setPlacementStatus $placement
}
check_placement -verbose
global_connect

# ===========================================================================
# Routing
# ===========================================================================

# Nets whose pins changed or moved are routed again from scratch.
reroute_changed $pins_before $revision $reports

# ===========================================================================
# Count
# ===========================================================================

count_changes $before $level $revision $reports

# ===========================================================================
# Fill and hand-off
# ===========================================================================

# New fill takes a prefix of its own, apart from the base's fill names.
rename filler_placement filler_placement_all
proc filler_placement {masters} {
  filler_placement_all -prefix FILLER_ECO_ $masters
}
fill_rows
check_stage final
save_stage final
report_stage final

# The new logic must meet setup and hold on the extracted wires.
set checked {}
foreach name [dict keys $added] {
  lappend checked $name/D $name/SI
}
foreach neighbour [dict values $neighbours] {
  lappend checked $neighbour/SI
}
foreach bit {0 1} {
  lappend checked [reg "u_ring_node.out_data_q\[$bit\]"]/D
}
set new_pins [get_pins -quiet $checked]
foreach {check label} {max setup min hold} {
  set worst [get_property [lindex [find_timing_paths -path_delay $check -to $new_pins] 0] slack]
  report_checks -path_delay $check -to $new_pins -group_path_count 20 -digits 1 > $reports/eco.new_$label
  puts [format "%s: worst %s slack of the new registers %.1f ps" $revision $label $worst]
  if {$worst < 0} {
    error "$revision: the new registers miss $label by [format %.1f [expr {-$worst}]] ps"
  }
}
puts "$revision: $fill_removed fill cells taken out around the new cells"
puts [string trim [read [open $reports/eco.count]]]
