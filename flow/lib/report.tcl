# ---------------------------------------------------------------------------
# report.tcl : stage reports and the plan's placement density
# ---------------------------------------------------------------------------

proc dbu_area {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

# Standard cells with taps, and macros, in um2. Filler and decap are left out.
proc placed_areas {} {
  set cells 0.0
  set macros 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    set area [expr {[$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } else {
      set cells [expr {$cells + $area}]
    }
    incr count
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  list [expr {$cells / $dbu / $dbu}] [expr {$macros / $dbu / $dbu}] $count
}

# cell area over core area less macro area, as the plan defines it
proc plan_density {} {
  lassign [placed_areas] cells macros
  set core [dbu_area [[ord::get_db_block] getCoreArea]]
  expr {$cells / ($core - $macros)}
}

proc slack_ps {min_max} {
  sta::time_sta_ui [sta::worst_slack_cmd $min_max]
}

proc tns_ps {min_max} {
  sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]
}

# Routed wires are extracted with the kit's rules, written as SPEF and read
# back for the timer. Extraction comes after the database is saved, because
# it drops the router's patches.
proc extract_wires {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(BUILD_DIR)/$name.spef
  read_spef $::env(BUILD_DIR)/$name.spef
}

# markers in a detailed router's report, which is empty after a clean route
proc drc_markers {file} {
  if {![file exists $file]} {
    error "drc_markers: the router left no report $file"
  }
  set in [open $file]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}

# timing paths, and one summary line for the run table
proc report_stage {stage} {
  set dir $::env(BUILD_DIR)/reports
  # Wires with router violations left may short, which stops extraction,
  # so such a layout is timed on its global routes.
  if {$stage in {route eco final} && !([info exists ::stage_drc] && $::stage_drc)} {
    extract_wires $stage
  } elseif {$stage in {route eco}} {
    file delete -force $::env(BUILD_DIR)/$stage.spef
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -digits 1 > $dir/$stage.setup
  report_checks -path_delay min -group_path_count 10 -digits 1 > $dir/$stage.hold
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $dir/$stage.drv
  if {$stage in {cts route eco final}} {
    report_clock_skew -digits 1 > $dir/$stage.skew
  }
  lassign [placed_areas] cells macros count
  set line [format "%-10s %-10s wns %7.1f tns %9.1f hold %7.1f cells %8.1f macros %7.1f instances %6d density %5.3f" \
    $::level_top $stage [slack_ps max] [tns_ps max] [slack_ps min] $cells $macros $count [plan_density]]
  foreach {label name} {overflow ::stage_overflow drc ::stage_drc} {
    if {[info exists $name]} {
      append line [format " %s %d" $label [set $name]]
    }
  }
  puts $line
  set out [open $dir/$stage.summary w]
  puts $out $line
  close $out
}

# The flow stops at a gap in the constraints and at an unconnected supply.
proc check_stage {stage} {
  set dir $::env(BUILD_DIR)/reports
  # Scan inputs stay open until the chains are stitched after global
  # placement, so the floorplan is checked for every gap but open endpoints.
  if {$stage eq "floorplan"} {
    with_output_to_variable gaps {
      check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
    }
  } else {
    with_output_to_variable gaps {check_setup -verbose}
  }
  set out [open $dir/$stage.constraints w]
  puts -nonewline $out $gaps
  close $out
  if {[string trim $gaps] ne ""} {
    puts $gaps
    error "check_stage: the constraints leave gaps, see $dir/$stage.constraints"
  }

  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend loose [$iterm getName]
      }
    }
  }
  if {[llength $loose]} {
    error "check_stage: [llength $loose] supply pins on no net, such as [lrange $loose 0 4]"
  }
  # Cells sit on the rails only once they are legalised.
  foreach net {VDD VSS} {
    if {$stage in {floorplan gplace}} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}
