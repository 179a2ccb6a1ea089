# ---------------------------------------------------------------------------
# kc_bank_eco1.tcl : group-flag match edited into the routed key bank
# ---------------------------------------------------------------------------

set level $::env(LEVEL)
set_thread_count $::env(THREADS)

foreach library [lsort [glob flow/lib/*.tcl]] {
  source $library
}
source flow/$level/setup.tcl
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}
source flow/eco/common.tcl

# ===========================================================================
# Base layout
# ===========================================================================

# The base's final database is only read. Timing sees both corners behind
# the built tree.
read_kit_liberty {slow fast}
set ::clock_tree_built 1
read_db $::env(ECO_BASE)
read_constraints
set_kit_wires
set_level_layers
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports
file delete -force $reports/eco.drc

# every cell of the base but the fill, with its place and size
remove_fillers
set base {}
foreach inst [$block getInsts] {
  dict set base [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}

# pins of every signal net before the edit
proc net_pins {net} {
  lsort [concat \
    [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set before [$net getName] [net_pins $net]
}

# ===========================================================================
# Registers by name
# ===========================================================================

# Registers keep the names that synthesis gave them, a stem and a cell
# suffix such as s6_hit[0]$_DFF_P_, in the base and in the revision. The
# database holds the brackets escaped.
set registers {}
foreach inst [$block getInsts] {
  if {[regexp {^(.+)\$_\w+_$} [string map {\\[ [ \\] ]} [$inst getName]] -> stem]} {
    dict set registers $stem $inst
  }
}

proc register {stem} {
  if {![dict exists $::registers $stem]} {
    error "eco1: the base has no register $stem"
  }
  dict get $::registers $stem
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is on no net"
  }
  return $net
}

# Names of the new registers as the revision's netlist gives them, so that
# they pair with it one by one.
set in [open $::env(ECO_NETLIST)]
set netlist [read $in]
close $in
proc revision_register {stem} {
  set pattern "\\s\\\\?([string map {[ \\[ ] \\] $ \\$} $stem]\\\$_\\w+_)\\s"
  if {![regexp $pattern $::netlist -> name]} {
    error "eco1: the revision's netlist has no register $stem"
  }
  return $name
}

# ===========================================================================
# Edit
# ===========================================================================

global_route -start_incremental

# The new gates take the flavour that synthesis chose for most of the bank.
set flavour R
set added {}

proc new_net {name} {
  odb::dbNet_create $::block eco1_${name}_net
}

# A cell and its pins, each pin on a net. Returns the cell.
proc new_cell {name master pins} {
  set cell_master [[ord::get_db] findMaster $master]
  if {$cell_master eq "NULL"} {
    error "eco1: no cell $master"
  }
  set inst [odb::dbInst_create $::block $cell_master $name]
  dict for {pin net} $pins {
    [$inst findITerm $pin] connect $net
  }
  lappend ::added $inst
  return $inst
}

proc gate {name cell pins} {
  new_cell eco1_$name ${cell}_ASAP7_75t_$::flavour $pins
}

# A new register on the clock leaf and scan enable of a register of its own
# stage and clock gate, as its master.
proc flop {stem like d q} {
  set model [register $like]
  new_cell [string map {[ \\[ ] \\]} [revision_register $stem]] [[$model getMaster] getName] \
    [list CLK [pin_net $model CLK] SE [pin_net $model SE] D $d QN $q]
}

# group bit, stages 3 to 5
# The scan flip-flops have only QN, so an inverter between stages keeps
# every register at the polarity of the RTL.
set group [[$block findBTerm req_group] getNet]
if {$group eq "NULL"} {
  set group [odb::dbNet_create $block req_group]
  [$block findBTerm req_group] connect $group
}
set s3_group_n [new_net s3_group_n]
set s4_group_d [new_net s4_group_d]
set s4_group_n [new_net s4_group_n]
set s5_group_d [new_net s5_group_d]
set s5_group_n [new_net s5_group_n]
flop s3_group {s3_key_id[0]} $group $s3_group_n
gate s4_group_inv INVx1 [list A $s3_group_n Y $s4_group_d]
flop s4_group {s4_key_id[0]} $s4_group_d $s4_group_n
gate s5_group_inv INVx1 [list A $s4_group_n Y $s5_group_d]
flop s5_group {s5_key_id[0]} $s5_group_d $s5_group_n

# flag miss per way, stage 5
# The inputs are the corrected key ID matches and slot flags that the
# stage-6 registers load, bits 5 and 8 of each way's entry.
set entry_bits 9
for {set way 0} {$way < 2} {incr way} {
  set match0 [pin_net [register "s6_slot_match\[[expr {2 * $way}]\]"] D]
  set match1 [pin_net [register "s6_slot_match\[[expr {2 * $way + 1}]\]"] D]
  set flag0 [pin_net [register "s6_entry\[[expr {$entry_bits * $way + 5}]\]"] D]
  set flag1 [pin_net [register "s6_entry\[[expr {$entry_bits * $way + 8}]\]"] D]
  set differ0 [new_net flag_differ0_$way]
  set differ1 [new_net flag_differ1_$way]
  set miss [new_net flag_miss_$way]
  set flag_miss_n($way) [new_net flag_miss_n_$way]
  gate flag_differ0_$way XNOR2x1 [list A $flag0 B $s5_group_n Y $differ0]
  gate flag_differ1_$way XNOR2x1 [list A $flag1 B $s5_group_n Y $differ1]
  gate flag_miss_$way AO22x1 [list A1 $match0 A2 $differ0 B1 $match1 B2 $differ1 Y $miss]
  flop "s6_flag_miss\[$way\]" "s6_slot_match\[[expr {2 * $way}]\]" $miss $flag_miss_n($way)
}

# result code, stage 6
# A lookup that found its entry with the flag missed in the found way, the
# lowest that hits, takes code 6: bits 2 and 1 are set, and bit 0 is
# already 0 for a found entry.
set hit0_n [pin_net [register {s6_hit[0]}] QN]
set hit1_n [pin_net [register {s6_hit[1]}] QN]
set read_n [pin_net [register s6_read] QN]
set lookup_n [pin_net [register s6_lookup] QN]
set found0 [new_net flag_found0]
set found1 [new_net flag_found1]
set found_n [new_net flag_found_n]
set mismatch [new_net flag_mismatch]
gate flag_found0 NOR2x1 [list A $hit0_n B $flag_miss_n(0) Y $found0]
gate flag_found1 NOR2x1 [list A $hit1_n B $flag_miss_n(1) Y $found1]
gate flag_found AOI21x1 [list A1 $hit0_n A2 $found1 B $found0 Y $found_n]
gate flag_mismatch NOR3x1 [list A $read_n B $lookup_n C $found_n Y $mismatch]
foreach bit {1 2} {
  set code [register "res_code\[$bit\]"]
  set old [pin_net $code D]
  set new [new_net res_code_d$bit]
  gate res_code$bit OR2x2 [list A $old B $mismatch Y $new]
  [$code findITerm D] disconnect
  [$code findITerm D] connect $new
}
puts "eco1: [llength $added] cells added"

# ===========================================================================
# Placement
# ===========================================================================

# Each new cell starts at the mean of the cells and ports on its signal
# nets, the new cells once they stand. Scan pins are left out, because the
# scan enable spreads over the whole bank and the chain is joined later.
proc neighbours {inst placed} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    if {[[$iterm getMTerm] getName] in {SE SI}} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ([dict exists $::base [$cell getName]] || [dict exists $placed $cell])} {
        lappend points [$cell getLocation]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

set placed {}
for {set round 0} {$round < 10 && [dict size $placed] < [llength $added]} {incr round} {
  foreach inst $added {
    if {[dict exists $placed $inst]} continue
    set points [neighbours $inst $placed]
    if {![llength $points]} continue
    set x 0
    set y 0
    foreach point $points {
      incr x [lindex $point 0]
      incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
if {[dict size $placed] < [llength $added]} {
  error "eco1: [expr {[llength $added] - [dict size $placed]}] new cells have no placed neighbour"
}

# Only new and resized cells are legalised. The others are LOCKED meanwhile
# and placed again after.
proc legalise_new {} {
  set held {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::base $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $::base $name] 0]} continue
    lappend held $inst
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

legalise_new

# ===========================================================================
# Scan
# ===========================================================================

# Each new flip-flop goes into the chain link nearest to it: the flip-flop
# before it keeps its output, and the one after takes the new output on its
# scan input. Only links that run straight from one flip-flop to the next
# are broken.
proc link_after {inst} {
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach candidate [$::block getInsts] {
    if {$candidate eq $inst || ![string match SDFH* [[$candidate getMaster] getName]]} continue
    if {![dict exists $::base [$candidate getName]]} continue
    set out [[$candidate findITerm QN] getNet]
    if {$out eq "NULL"} continue
    set next [lmap iterm [$out getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
      set iterm
    }]
    if {[llength $next] != 1} continue
    lassign [$candidate getLocation] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best [list $candidate [lindex $next 0]]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco1: no chain link near [$inst getName]"
  }
  return $best
}

foreach inst $added {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lassign [link_after $inst] previous next
  [$inst findITerm SI] connect [pin_net $previous QN]
  $next disconnect
  $next connect [pin_net $inst QN]
  puts "eco1: [$inst getName] between [$previous getName] and [[$next getInst] getName]"
}

# ===========================================================================
# Repair of the new paths
# ===========================================================================

global_connect
global_route -end_incremental -congestion_report_file $reports/eco.congestion

# Every base path met both corners, so an end that fails now fails through
# the new cells, and only those ends are mended. Repair of the whole bank
# would also resize cells on paths that met. A setup miss stops the edit.
# A new end under the level's hold margin gets a buffer right before its
# pin, one per end and round.
proc new_end {inst} {
  expr {$inst in $::added || [string match res_code* [string map {\\[ [ \\] ]} [$inst getName]]]}
}

proc short_ends {min_max margin} {
  estimate_parasitics -global_routing
  set ends {}
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $path endpoint]
    set inst NULL
    catch {set inst [$::block findInst [get_full_name [get_property $pin instance]]]}
    if {$inst ne "NULL" && [new_end $inst]} {
      lappend ends [get_full_name $pin]
    } elseif {[get_property $path slack] < 0} {
      error "eco1: [get_full_name $pin] misses $min_max timing outside the new logic"
    }
  }
  return $ends
}

estimate_parasitics -global_routing
puts [format "eco1: edited wns %.1f hold %.1f ps on global routes" [slack_ps max] [slack_ps min]]
if {[llength [short_ends max 0]]} {
  error [format "eco1: setup misses by %.1f ps through the new logic" [slack_ps max]]
}
set mended 0
for {set round 0} {$round < 10} {incr round} {
  set ends [short_ends min $::level_hold_margin]
  if {![llength $ends]} break
  global_route -start_incremental
  foreach name $ends {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_$flavour -load_pins [list $name] \
      -buffer_name eco1_hold -net_name eco1_hold_net
    incr mended
  }
  foreach inst [$block getInsts] {
    if {![dict exists $base [$inst getName]] && $inst ni $added} {
      lappend added $inst
    }
  }
  legalise_new
  global_connect
  global_route -end_incremental -congestion_report_file $reports/eco.congestion
}
if {[llength [short_ends min $::level_hold_margin]]} {
  error [format "eco1: new ends stay under the hold margin after $mended buffers, worst hold %.1f ps" [slack_ps min]]
}
puts [format "eco1: $mended hold buffers, wns %.1f hold %.1f ps on global routes" [slack_ps max] [slack_ps min]]

# ===========================================================================
# Routing
# ===========================================================================

global_route -start_incremental
reroute_changed $before eco1 $reports

# ===========================================================================
# Count
# ===========================================================================

count_changes $base $level eco1 $reports

# ===========================================================================
# Fill and hand-off
# ===========================================================================

fill_rows
check_stage final
save_stage final
report_stage final
