# ---------------------------------------------------------------------------
# floorplan.tcl : key bank outline, macro row, pins, taps and grid
# ---------------------------------------------------------------------------

# ===========================================================================
# Outline
# ===========================================================================

# Tags stand west, counters east beside the result edge, where the
# write-back arrives and the counters leave.
set macros [concat [macro_insts fakeram7_128x64] [macro_insts fakeregfile_128x64]]

set macro_width  0.0
set macro_height 0.0
set macro_area   0.0
foreach inst $macros {
  lassign [master_size $inst] width height
  set macro_width  [expr {$macro_width + $width}]
  set macro_height [expr {max($macro_height, $height)}]
  set macro_area   [expr {$macro_area + $width * $height}]
}

set site 0.054
set row  0.27

# The outline comes from the setup. The macros stand in facing pairs along
# the row, each pair around one gap, and the pairs abut back to back, so the
# width that the macros leave is shared out evenly among the gaps.
set margin      $::level_core_margin
set core_width  [expr {$::level_die_width - 2 * $margin}]
set core_height [expr {$::level_die_height - 2 * $margin}]
foreach {size step} [list $core_width $site $core_height $row] {
  if {abs($size / $step - round($size / $step)) > 1e-6} {
    error "floorplan: core $core_width x $core_height um is not whole sites and rows"
  }
}
if {[llength $::level_macro_orients] != [llength $macros]} {
  error "floorplan: [llength $macros] macros but [llength $::level_macro_orients] orientations"
}
if {$core_height < $macro_height + 2 * $row} {
  error "floorplan: core height $core_height um does not hold the macro row"
}
set gaps [llength [lsearch -all $::level_macro_orients MY]]
set gap [expr {floor(($core_width - $macro_width) / $gaps / $site) * $site}]

# Macro boxes in core coordinates, west to east. Macro widths are not whole
# sites, so the gap shrinks by a site until the snapped row fits. Pairs stand
# at least a site apart, because their obstructions reach their edges and a
# sliver between them breaks metal spacing.
while 1 {
  set blocks {}
  set x 0.0
  foreach inst $macros orient $::level_macro_orients {
    lassign [master_size $inst] width height
    lappend blocks [list $x 0.0 [expr {$x + $width}] $height]
    set x [snap_up [expr {$x + $width + ($orient eq "MY" ? $gap : $site)}] $site]
  }
  if {$x <= $core_width + $site + 1e-6} break
  set gap [expr {$gap - $site}]
}
if {$gap < 2 * $::level_macro_gap} {
  error [format "floorplan: gaps of %.3f um between facing macros, %.1f needed" $gap [expr {2 * $::level_macro_gap}]]
}

set tap_width [microns [[[ord::get_db] findMaster TAPCELL_ASAP7_75t_[primary_flavour]] getWidth]]
set taps [tap_area $core_width $core_height $blocks $::level_halo $::level_tap_distance $tap_width]
set cell_area [expr {[scan_cell_area] + $taps}]
puts [format "floorplan: core %.3f x %.3f um, gaps %.3f um, cells %.1f um2, macros %.1f um2, density %.3f (plan %.2f)" \
  $core_width $core_height $gap $cell_area $macro_area \
  [expr {$cell_area / ($core_width * $core_height - $macro_area)}] $::level_density]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $::level_die_width $::level_die_height] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
set_level_layers

# ===========================================================================
# Macro row
# ===========================================================================

# One row along the south edge, away from the command pins. In each pair the
# west macro is mirrored, so that both pin edges face the gap between them.
foreach inst $macros orient $::level_macro_orients block $blocks {
  place_macro -macro_name [$inst getName] -location [list [expr {[lindex $block 0] + $margin}] $margin] \
    -orientation $orient
}

# The macro pins lie 0.024 um from the ends of the macro's own M4 supply
# stripes. A via dropped onto a pin from M5 has an M4 enclosure wider than
# the pin and breaks spacing to those stripes, so M5 is closed over each
# pin column and the router reaches the pins along M4 instead.
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst $macros {
  set box [$inst getBBox]
  set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set reach [to_dbu 0.040]
  odb::dbObstruction_create $block $m5 [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}

# ===========================================================================
# Taps and grid
# ===========================================================================

lassign $::level_halo halo_x halo_y
set tap TAPCELL_ASAP7_75t_[primary_flavour]
tapcell -distance $::level_tap_distance -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $halo_x -halo_width_y $halo_y

partition_grid $::level_power_pin_layer $::level_halo

# ===========================================================================
# Pins
# ===========================================================================

# The result edge's pins stand as high as they fit, two tracks apart, so
# that few of them crowd the pin gap of the east counter macro below them,
# which its own pins, their hold buffers and the port buffers already fill.
set die_height [expr {$core_height + 2 * $margin}]
set corner 1.0
set track 0.048
dict for {edge patterns} $::level_pins {
  set span *
  if {$edge eq "right"} {
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
      foreach pattern $patterns {
        if {[string match $pattern [$bterm getName]]} {
          incr count
          break
        }
      }
    }
    set top [expr {$die_height - $corner}]
    set bottom [expr {max($corner, $top - 1.05 * $count * 2 * $track)}]
    set span [format "%.3f-%.3f" $bottom $top]
  }
  pin_group $edge $patterns $span
}
place_pins -hor_layers [dict get $::level_pin_layers right] -ver_layers [dict get $::level_pin_layers top] \
  -min_distance 2 -min_distance_in_tracks -corner_avoidance $corner

# ===========================================================================
# Scan flip-flops
# ===========================================================================

scan_swap $::level_scan_enable
global_connect
