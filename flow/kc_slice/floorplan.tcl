# ---------------------------------------------------------------------------
# floorplan.tcl : top outline, partitions, tracks, grid, pins and taps
# ---------------------------------------------------------------------------

set site  0.054
set row   0.27
set pitch 0.048
set block [ord::get_db_block]

# position of a value within one track pitch, from 0
proc track_offset {value} {
  set pitch 0.048
  set offset [expr {$value - floor($value / $pitch + 1e-6) * $pitch}]
  expr {$offset < 1e-6 ? 0.0 : $offset}
}

proc block_size {master} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    error "floorplan: no abstract of $master"
  }
  list [microns [$found getWidth]] [microns [$found getHeight]]
}

# ===========================================================================
# Outline
# ===========================================================================

# The strips, the west column, the middle channel and the channel west of
# the lookup are fixed. The lookup height already holds two banks and the
# middle channel, so the height follows, and the outline is 2:1 when the
# channel east of the lookup takes what is left of twice the height.
lassign [block_size kc_bank] bank_width bank_height
lassign [block_size kc_lookup] lookup_width lookup_height
set strip  $::level_strip
set middle [expr {$lookup_height - 2 * $bank_height}]
if {$middle <= 0 || $middle > $::level_channel_max} {
  error [format "floorplan: lookup height %.3f um leaves a middle channel of %.3f um between two banks of %.3f um" \
    $lookup_height $middle $bank_height]
}

set die_height [expr {2 * $strip + $lookup_height}]
set west_gap   $::level_channel
set east_gap   [expr {round((2 * $die_height - $strip - 2 * $bank_width - $lookup_width - $west_gap) / $site) * $site}]

# The mirrored banks east of the lookup keep their M5 pins on the top's
# tracks, which bank 0 sets. A few sites move the east channel to do so.
set m5_offset  [track_offset [expr {$strip + 0.012}]]
set best ""
foreach step {0 -1 1 -2 2 -3 3 -4 4} {
  set gap [expr {$east_gap + $step * $site}]
  if {$gap > $::level_channel_max || $gap < $::level_channel_min} continue
  set east_x [expr {$strip + $bank_width + $west_gap + $lookup_width + $gap}]
  if {abs([track_offset [expr {$east_x + $bank_width - 0.012}]] - $m5_offset) < 2e-3} {
    set best $gap
    break
  }
}
if {$best eq ""} {
  error [format "floorplan: no east channel of %.1f to %.1f um near %.3f um makes the outline 2:1 with the east banks on the M5 tracks" \
    $::level_channel_min $::level_channel_max $east_gap]
}
set east_gap $best
set die_width [expr {$strip + 2 * $bank_width + $west_gap + $lookup_width + $east_gap}]

puts [format "floorplan: die %.3f x %.3f um, channels west %.3f, east %.3f, middle %.3f, strips %.3f um" \
  $die_width $die_height $west_gap $east_gap $middle $strip]
foreach gap [list $west_gap $east_gap] {
  if {$gap < $::level_channel_min || $gap > $::level_channel_max} {
    error [format "floorplan: a %.3f um channel beside the lookup makes the outline 2:1; it must lie within %.1f to %.1f um" \
      $gap $::level_channel_min $::level_channel_max]
  }
}
if {abs($die_width / 2 - $die_height) > $row} {
  error [format "floorplan: %.3f x %.3f um is not 2:1 within a row" $die_width $die_height]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]

# ===========================================================================
# Partitions
# ===========================================================================

# Every partition stands with its result edge towards the lookup/replay
# partition and its command edge towards its strip.
set east_x   [expr {$strip + $bank_width + $west_gap + $lookup_width + $east_gap}]
set north_y  [expr {$strip + $bank_height + $middle}]
set places [dict create \
  north_west [list $strip $north_y] \
  south_west [list $strip $strip] \
  north_east [list $east_x $north_y] \
  south_east [list $east_x $strip] \
  middle     [list [expr {$strip + $bank_width + $west_gap}] $strip]]

dict for {name partition} $::level_partitions {
  lassign $partition master orientation place
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
    error "floorplan: no $master instance $name"
  }
  place_macro -macro_name $name -location [dict get $places $place] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep the top's cells a halo away from the partition edges, so that the
# pins stay free.
lassign $::level_block_halo halo_x halo_y
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [to_dbu $halo_x]}] [expr {[$box yMin] - [to_dbu $halo_y]}] \
    [expr {[$box xMax] + [to_dbu $halo_x]}] [expr {[$box yMax] + [to_dbu $halo_y]}]
}

# ===========================================================================
# Placement areas
# ===========================================================================

# The bank results and write-back cross the channels beside the lookup
# straight on M4, about 800 wires, so global placement puts no top cells
# there. The blockages are soft, because the taps of the channel rows stand
# in them and repair may still need a buffer there. The stretch that faces
# the middle channel stays open for its registers.
set lookup_x [expr {$strip + $bank_width + $west_gap}]
foreach {x0 x1} [list [expr {$strip + $bank_width}] $lookup_x \
                      [expr {$lookup_x + $lookup_width}] $east_x] {
  foreach {y0 y1} [list $strip [expr {$strip + $bank_height}] $north_y [expr {$north_y + $bank_height}]] {
    set crossing [odb::dbBlockage_create $block [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    $crossing setSoft
  }
}

# ===========================================================================
# Tracks
# ===========================================================================

# M4 follows bank 0's result pins and M5 its command pins. The middle
# channel is an odd number of half pitches, so the mirrored banks below land
# on the same tracks.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set m4_offset [track_offset [expr {$north_y + 0.012}]]
foreach layer {M4 M5} {
  odb::dbTrackGrid_destroy [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
}
make_tracks M5 -x_offset $m5_offset -x_pitch $pitch -y_offset 0.012 -y_pitch $pitch
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch $pitch
puts [format "floorplan: M4 tracks from y %.3f, M5 tracks from x %.3f" $m4_offset $m5_offset]
set_level_layers

# ===========================================================================
# Taps
# ===========================================================================

# Rows in the channels are too short for the tap inserter beside a block,
# so every row piece that it leaves without a tap gets one at its west end.
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_[primary_flavour]]
tapcell -distance $::level_tap_distance -tapcell_master [$tap_master getName] \
  -endcap_master [$tap_master getName] -halo_width_x $halo_x -halo_width_y $halo_y

set tapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $tap_master} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set added 0
foreach row_piece [$block getRows] {
  set box [$row_piece getBBox]
  set y [$box yMin]
  set covered 0
  if {[dict exists $tapped $y]} {
    foreach x [dict get $tapped $y] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
      }
    }
  }
  if {$covered} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_CHANNEL_$added"]
  $tap setOrient [$row_piece getOrient]
  $tap setLocation [$box xMin] $y
  $tap setPlacementStatus FIRM
  incr added
}
puts "floorplan: $added channel row pieces got a tap of their own"

# ===========================================================================
# Power grid
# ===========================================================================

# Rails in the channels, M7 straps across everything, M8 and M9 for power
# alone. The partitions' M6 supply pins meet the M7 straps.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

lassign $::level_m7_strap m7_width m7_pitch
lassign $::level_m8_strap m8_width m8_pitch
lassign $::level_m9_strap m9_width m9_pitch
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset 2.0
# Default cut arrays on V6 and V8 break the via spacing rules.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $::level_blocks
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# ===========================================================================
# Pins
# ===========================================================================

# Each port keeps to its edge, but not in one closed group: the via stacks
# under every M7 strap leave no run of free M5 slots long enough for the 56
# scan ports or the 38 south ports side by side.
dict for {edge patterns} $::level_pins {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $names} {
        lappend names $name
      }
    }
  }
  set_io_pin_constraint -region $edge:* -pin_names $names
}

# The lookup interface keeps to the middle of the west edge, beside the
# port registers and the middle channel that carries the request east.
set lookup_pins {}
foreach pattern $::level_lookup_pins {
  foreach name [lsort -dictionary [lmap bterm [$block getBTerms] {set bterm [$bterm getName]}]] {
    if {[string match $pattern $name] && $name ni $lookup_pins} {
      lappend lookup_pins $name
    }
  }
}
set span [expr {$::level_lookup_pin_span / 2}]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {$die_height / 2 - $span}] [expr {$die_height / 2 + $span}]] \
  -pin_names $lookup_pins
set_io_pin_constraint -group -order -pin_names $lookup_pins

# The top keeps the signal pins of release 1.2, so that the chip routes to
# every release alike, and a speed grade puts every signal pin where the
# release's floorplan has it. Both lists are written from a floorplan
# database by release_pins.tcl: the grade's by make, from the release's
# floorplan, and the top's once, from release 1.2's, and committed.
set pin_list ""
if {[info exists ::level_release_pins] && $::level_release_pins} {
  if {![info exists ::env(RELEASE_PINS)] || $::env(RELEASE_PINS) eq ""} {
    error "floorplan: the grade's top needs RELEASE_PINS, the release's pin list"
  }
  set pin_list $::env(RELEASE_PINS)
} elseif {[info exists ::level_pin_list]} {
  set pin_list $::level_pin_list
}
if {$pin_list ne ""} {
  set in [open $pin_list]
  set copied 0
  foreach line [split [string trim [read $in]] "\n"] {
    if {[string match "#*" $line]} continue
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    incr copied
  }
  close $in
  set signals [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
  if {$copied != $signals} {
    error "floorplan: $copied pins in $pin_list, $signals signal ports here"
  }
} else {
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 2.0
}

# ===========================================================================
# Scan flip-flops
# ===========================================================================

# The synchronisers stay plain flip-flops off the chains, so that each
# first stage feeds its second stage alone.
scan_swap $::level_scan_enable
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^SDFHx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} continue
  set skip 0
  foreach pattern $::level_scan_skip {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {!$skip} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set plain [odb::dbInst_create $block [[ord::get_db] findMaster DFFHQNx${size}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$plain findITerm $pin] connect $net
    }
  }
  incr kept
}
puts "floorplan: $kept synchroniser flip-flops kept off the chains"

# ===========================================================================
# Port register fence
# ===========================================================================

# The lookup port registers stand in the west column beside their pins, so
# that the port paths keep to the 268 ps that the decrypt pipeline leaves.
# The fence follows the scan swap, which makes the flip-flops anew.
set column [odb::dbRegion_create $block west_column]
odb::dbBox_create $column 0 0 [to_dbu $strip] [to_dbu $die_height]
$column setRegionType INCLUSIVE
set fenced 0
foreach inst [$block getInsts] {
  foreach pattern $::level_west_column {
    if {[string match $pattern [$inst getName]]} {
      $column addInst $inst
      incr fenced
      break
    }
  }
}
puts "floorplan: $fenced port registers fenced into the west column"

global_connect
