# ---------------------------------------------------------------------------
# floorplan.tcl : lookup/replay outline, tracks, pins, taps and grid
# ---------------------------------------------------------------------------

set site  0.054
set row   0.27
set pitch 0.048
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# position of a value within one track pitch, from 0
proc track_offset {value} {
  set pitch 0.048
  set offset [expr {$value - floor($value / $pitch + 1e-6) * $pitch}]
  expr {$offset < 1e-6 ? 0.0 : $offset}
}

# ===========================================================================
# Bank view
# ===========================================================================

# The bank's own floorplan gives its size and the place of every pin on the
# result edge, which this partition faces.
if {![file exists $::level_bank_view]} {
  error "floorplan: no bank floorplan at $::level_bank_view"
}
set bank_width  0.0
set bank_height 0.0
set bank_pins   {}
set in_pins 0
set name ""
set layer ""
set view [open $::level_bank_view]
while {[gets $view line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set bank_width  [expr {double($x1 - $x0) / $dbu}]
    set bank_height [expr {double($y1 - $y0) / $dbu}]
  }
  if {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {[regexp {^END PINS} $line]} {
    set in_pins 0
  }
  if {!$in_pins} continue
  regexp {^\s*- (\S+) } $line -> name
  regexp {\+ LAYER (\S+)} $line -> layer
  if {[regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y] && $layer eq "M4"
      && [regexp {^(res_|wb_)} $name] && $x > $x1 / 2} {
    dict set bank_pins $name [expr {double($y) / $dbu}]
  }
}
close $view
if {$bank_height == 0.0 || ![dict size $bank_pins]} {
  error "floorplan: $::level_bank_view has no outline or no result-edge pins"
}
puts [format "floorplan: bank %.3f x %.3f um, %d result-edge pins" $bank_width $bank_height [dict size $bank_pins]]

# ===========================================================================
# Outline
# ===========================================================================

# Two bank rows and the middle channel set the height, and the density sets
# the width, with room for the buffers that timing-driven global placement
# adds, since the plan measures the density after it. The top takes up the
# rest of its 2:1 outline in the channel east of this partition, so the
# width grows only where that channel would pass its limit.
set channel     $::level_channel
set margin      $::level_core_margin
set die_height  [expr {2 * $bank_height + $channel}]
set core_height [expr {$die_height - 2 * $margin}]
if {abs($core_height / $row - round($core_height / $row)) > 1e-6} {
  error "floorplan: core height $core_height um is not a whole number of rows"
}

set tap_rows    [expr {round($core_height / $row)}]
set tap_area    [expr {$tap_rows * 2 * $site * $row}]
set cell_area   [expr {([scan_cell_area] + $tap_area) * (1 + $::level_gplace_growth)}]
set dense_width [expr {[snap_up [expr {$cell_area / $::level_density / $core_height}] $site] + 2 * $margin}]
set top_height  [expr {2 * $::level_strip + $die_height}]
set fit_width   [expr {2 * $top_height - $::level_strip - 2 * $bank_width - $channel - $::level_channel_max}]
set die_width   [snap_up [expr {max($dense_width, $fit_width)}] $site]
set core_width  [expr {$die_width - 2 * $margin}]
puts [format "floorplan: width %.3f um for the density, at least %.3f um for a 2:1 top" $dense_width $fit_width]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, cells %.1f um2" \
  $die_width $die_height $core_width $core_height $cell_area]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

# ===========================================================================
# Tracks
# ===========================================================================

# M4 is shifted so that the pins of banks 0 and 2 (R0 and MX) both land on
# it, and M5 so that the top's M5 tracks, set by bank 0, run through this
# partition too, with the west column and the channel west of it at their
# planned width.
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set m4_offset [track_offset [expr {$bank_height + $channel + 0.012}]]
set m5_offset [track_offset [expr {0.012 - $bank_width - $channel}]]
foreach layer {M4 M5} {
  odb::dbTrackGrid_destroy [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
}
make_tracks M5 -x_offset $m5_offset -x_pitch $pitch -y_offset 0.012 -y_pitch $pitch
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset $m4_offset -y_pitch $pitch
puts [format "floorplan: M4 tracks from y %.3f, M5 tracks from x %.3f" $m4_offset $m5_offset]
set_level_layers

# ===========================================================================
# Taps and grid
# ===========================================================================

set tap TAPCELL_ASAP7_75t_[primary_flavour]
tapcell -distance $::level_tap_distance -tapcell_master $tap -endcap_master $tap

partition_grid $::level_power_pin_layer {0 0}

# ===========================================================================
# Bank pins
# ===========================================================================

# Lookup port bank_res_F[b * W + i] meets port res_F[i] of bank b, and
# wb_F[b * W + i] meets wb_F[i]. A bank mirrored in y (MX, R180) turns its
# pin order upside down.
set widths {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^((?:bank_res_|wb_)[a-z_]+)(?:\[\d+\])?$} [$bterm getName] -> bus]} {
    dict incr widths $bus
  }
}

set west_taken {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(bank_res_|wb_)([a-z_]+)(?:\[(\d+)\])?$} $port -> prefix field bit]} continue
  set width [expr {[dict get $widths $prefix$field] / 4}]
  if {$bit eq ""} {
    set bit 0
  }
  set bank  [expr {$bit / $width}]
  set index [expr {$bit % $width}]
  set bank_bus [expr {$prefix eq "wb_" ? "wb_$field" : "res_$field"}]
  set bank_port "$bank_bus\[$index\]"
  if {![dict exists $bank_pins $bank_port] && $width == 1} {
    set bank_port $bank_bus
  }
  if {![dict exists $bank_pins $bank_port]} {
    error "floorplan: bank pin $bank_port for $port is not on the bank's result edge"
  }
  lassign [dict get $::level_bank_sides $bank] edge mirrored
  set y [dict get $bank_pins $bank_port]
  if {$mirrored} {
    set y [expr {$bank_height - $y}]
  } else {
    set y [expr {$bank_height + $channel + $y}]
  }
  set x [expr {$edge eq "left" ? 0.042 : $die_width - 0.042}]
  place_pin -pin_name $port -layer M4 -location [list $x $y] -pin_size {0.084 0.024}
  if {$edge eq "left"} {
    lappend west_taken [expr {round(($y - $m4_offset) / $pitch)}]
  }
}

# ===========================================================================
# Middle channel, clock, reset and scan pins
# ===========================================================================

# The request, response, probe, promotion and error ports face the middle
# channel on the west edge.
set middle_names {}
foreach pattern $::level_middle_pins {
  foreach port [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || $name in $middle_names} continue
    set name
  }]] {
    lappend middle_names $port
  }
}

# The ports stand in order on every second track, as close to the middle
# channel as the bank pins allow, and never on a bank pin's track.
set center [expr {round(($bank_height + $channel / 2 - $m4_offset) / $pitch)}]
set tracks [expr {round($die_height / $pitch)}]
set candidates {}
for {set track [expr {$center % 2}]} {$track < $tracks} {incr track 2} {
  if {$track * $pitch < 1.0 || ($tracks - $track) * $pitch < 1.0 || $track in $west_taken} continue
  lappend candidates [list [expr {abs($track - $center)}] $track]
}
if {[llength $candidates] < [llength $middle_names]} {
  error "floorplan: [llength $candidates] free west-edge tracks for [llength $middle_names] middle-channel ports"
}
set free [lsort -integer [lmap candidate [lrange [lsort -integer -index 0 $candidates] 0 [llength $middle_names]-1] {
  lindex $candidate 1
}]]
foreach port $middle_names track $free {
  place_pin -pin_name $port -layer M4 -location [list 0.042 [expr {$m4_offset + $track * $pitch}]] -pin_size {0.084 0.024}
}
puts [format "floorplan: %d middle-channel ports on the west edge, y %.3f to %.3f" [llength $middle_names] \
  [expr {$m4_offset + [lindex $free 0] * $pitch}] [expr {$m4_offset + [lindex $free end] * $pitch}]]

dict for {edge patterns} $::level_pins {
  pin_group $edge $patterns
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks -corner_avoidance 1.0

# ===========================================================================
# Scan flip-flops
# ===========================================================================

scan_swap $::level_scan_enable
global_connect
