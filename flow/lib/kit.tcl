# ---------------------------------------------------------------------------
# kit.tcl : reading the kit's views and the design
# ---------------------------------------------------------------------------

# LEF of the technology, the cells of each flavour and the level's macros
proc read_kit_cells_lef {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour $::env(VT) {
    set tag [dict get {LVT L RVT R SLVT SL} $flavour]
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $::level_macros {
    read_lef $platform/lef/$macro.lef
  }
}

# folder of another level's build, beside this one's
proc block_dir {block} {
  file join [file dirname $::env(BUILD_DIR)] $block
}

# kit views, then the abstracts of the hardened blocks that the level holds
proc read_kit_lef {} {
  read_kit_cells_lef
  if {[info exists ::level_blocks]} {
    foreach block $::level_blocks {
      read_lef [block_dir $block]/$block.lef
    }
  }
}

# Liberty files of a corner: cells, then macros, then hardened blocks.
proc corner_libs {corner} {
  set files $::env([dict get {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS} $corner])
  if {[info exists ::level_blocks]} {
    foreach block $::level_blocks {
      lappend files [block_dir $block]/${block}_$corner.lib
    }
  }
  return $files
}

# Liberty of the given corners. With more than one, each gets its name and
# its own libraries; the macros have a typical view only and serve in all.
proc read_kit_liberty {{corners slow}} {
  if {[llength $corners] == 1} {
    foreach lib [corner_libs $corners] {
      read_liberty $lib
    }
    return
  }
  # The macros' one typical view is read again for each corner, which the
  # timer notes. The fast RVT library adds a plain arc to XOR2 and XNOR2
  # beside the conditional ones that every corner has, and the timer passes
  # that extra arc by. Neither note is a fault, so both are kept quiet.
  suppress_message STA 1140
  suppress_message STA 1122
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
}

# wire values of the kit
proc set_kit_wires {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# signal and clock layers of the level, once tracks exist
proc set_level_layers {} {
  set_routing_layers -signal $::level_min_layer-$::level_max_layer -clock $::level_min_clock_layer-$::level_max_layer
}

# the flavour that gives taps, ties and fillers
proc primary_flavour {} {
  dict get {LVT L RVT R SLVT SL} [lindex $::env(VT) 0]
}

proc read_constraints {} {
  read_sdc $::env(SDC)
}

# synthesized netlist, for the floorplan
proc load_netlist {} {
  read_kit_lef
  read_kit_liberty
  read_verilog $::env(BUILD_DIR)/synth.v
  link_design $::level_top
  read_constraints
  set_kit_wires
}

# Database of an earlier stage. From the clock tree on, timing and repair
# see the slow and the fast corner, and once a tree is built the port
# budgets count from it.
proc load_stage {stage} {
  if {[info exists ::env(STAGE)] && $::env(STAGE) in {cts route eco final}} {
    read_kit_liberty {slow fast}
  } else {
    read_kit_liberty
  }
  if {$stage in {cts route eco final}} {
    set ::clock_tree_built 1
  }
  read_db $::env(BUILD_DIR)/$stage.odb
  read_constraints
  set_kit_wires
  set_level_layers
}
