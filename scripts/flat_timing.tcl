# ---------------------------------------------------------------------------
# flat_timing.tcl : timing of the whole hierarchy, flat
# ---------------------------------------------------------------------------
# FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="..." sta -exit scripts/flat_timing.tcl
# FLAT_ESTIMATE=LEVEL FLAT_LIBS="..." openroad -exit scripts/flat_timing.tcl
# FLAT_EDIT is sourced after the constraints, to damage a run on purpose,
# and FLAT_SUMMARY then keeps its figures apart.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out $build/checks/flat_timing
set levels {kc_bank kc_lookup kc_slice}
file mkdir $out

if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
source flow/kc_slice/setup.tcl

# The final netlist where it exists, else the latest placed one.
proc placed_stage {level} {
  global build
  foreach stage {final route cts place gplace} {
    if {[file exists $build/$level/$stage.v]} {
      return $stage
    }
  }
  error "flat_timing: $level has no placed netlist in $build/$level"
}

proc parasitics {level stage} {
  global build out
  if {[file exists $build/$level/$stage.spef]} {
    return [list $build/$level/$stage.spef extracted]
  }
  return [list $out/$level.$stage.spef "estimated from placement"]
}

# ===========================================================================
# Placement estimate of a level without SPEF (openroad)
# ===========================================================================

if {[info exists ::env(FLAT_ESTIMATE)]} {
  set level $::env(FLAT_ESTIMATE)
  set stage [placed_stage $level]
  lassign [parasitics $level $stage] spef kind
  if {$kind eq "extracted"} {
    puts "flat_timing: $level $stage has extracted parasitics"
    exit 0
  }

  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach macro {fakeram7_128x64 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  foreach library $::env(FLAT_LIBS) {
    read_liberty $library
  }
  # The partitions' views tell the clock pins from the rest, so that their
  # clock nets take the clock wire values.
  if {$level eq "kc_slice"} {
    foreach block $::level_blocks {
      read_lef $build/$block/$block.lef
      read_liberty $build/$block/${block}_slow.lib
    }
  }
  read_def $build/$level/$stage.def
  source $platform/setRC.tcl

  # The estimate is written in the session's units under a header that says
  # pF and kOhm, so the session takes those units first.
  set_cmd_units -capacitance pF -resistance kOhm -time ns
  estimate_parasitics -placement -spef_file $spef.part
  file rename -force $spef.part $spef
  puts "flat_timing: $level $stage parasitics estimated from placement in $spef"
  exit 0
}

# ===========================================================================
# Flat design (sta)
# ===========================================================================

source scripts/pending.tcl
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set run $mode/$corner
set summary_file $out/$mode.$corner.txt
if {[info exists ::env(FLAT_SUMMARY)]} {
  set summary_file $::env(FLAT_SUMMARY)
}
file delete -force $summary_file

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach level $levels {
  set stage($level) [placed_stage $level]
  read_verilog $build/$level/$stage($level).v
}
link_design kc_slice

# One RC set serves both corners, because the kit has only one.
foreach level $levels {
  lassign [parasitics $level $stage($level)] spef($level) kind
  if {![file exists $spef($level)]} {
    error "flat_timing: no parasitics for $level $stage($level) ($spef($level))"
  }
  puts "NOTE  $level $stage($level).v, parasitics $kind ($spef($level))"
}
dict for {instance entry} $::level_partitions {
  read_spef -path $instance $spef([lindex $entry 0])
}
read_spef $spef(kc_slice)

# Before the top's tree is built its clocks stay ideal, as in its flow.
set tree [expr {$stage(kc_slice) in {cts route final}}]
if {$tree} {
  set ::clock_tree_built 1
} else {
  puts "NOTE  kc_slice has no clock tree yet ($stage(kc_slice)): clocks ideal, no latency figures"
}
set ::env(SIGNOFF_MODE) $mode
read_sdc constraints/kc_slice.$mode.sdc
if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  source $::env(FLAT_EDIT)
}

# ===========================================================================
# Annotation
# ===========================================================================

# Tie cells and unread outputs drive no wire. Any other driver without
# parasitics means a SPEF that did not match its netlist.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set bare {}
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count part]} {
    set section [expr {$part ne "" ? "partial" : "none"}]
    if {$part ne ""} {
      set partial $count
    }
    continue
  }
  set name [string trim $line]
  if {$section ne "none" || $name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "flat_timing: unparsed annotation line '$line'"
  }
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
  if {[llength $loads]} {
    lappend bare $name
  }
}
verdict kc_slice flat_annotation/$run [expr {![llength $bare]}] \
  "[llength $bare] loaded drivers without parasitics [lrange $bare 0 2]"
# The timer keeps one parasitic network a net, so a net that crosses a
# partition edge is timed with the wire of its driver's level only.
figure kc_slice flat_crossing/$run "$partial drivers reach loads across a partition edge, timed with their own level's wire only"

# ===========================================================================
# Slack
# ===========================================================================

proc slack_figures {side} {
  set wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  if {abs($wns) > 1e6} {
    error "flat_timing: no constrained path"
  }
  list $wns $tns
}

set summary [open $summary_file.part w]
puts $summary "netlists {[lmap level $levels {list $level $stage($level) [lindex [exec sha256sum $build/$level/$stage($level).v] 0]}]}"
puts $summary "tree $tree"

# The port budgets count from the mean clock arrival at the session's
# registers, which in a flat design are those of every level, so paths from
# and to ports are only shown here. Sign-off holds them at each level.
foreach {check side} {setup max hold min} {
  lassign [slack_figures $side] wns tns
  figure kc_slice flat_all_$check/$run [format "WNS %.1f ps, TNS %.1f ps, port paths included" $wns $tns]
}
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]
foreach {check side} {setup max hold min} {
  lassign [slack_figures $side] wns tns
  verdict kc_slice flat_$check/$run [expr {$wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps between registers and macros" $wns $tns]
  puts $summary "${check}_wns $wns"
  puts $summary "${check}_tns $tns"
}

# ===========================================================================
# Clock latency and skew across levels
# ===========================================================================

# Latency of the rising edge at each register, late, grouped by the level
# that holds the register. The port registers of the west column are held
# apart for the specification's short branch.
proc level_of {name} {
  set instance [lindex [split $name /] 0]
  if {[dict exists $::level_partitions $instance]} {
    return [lindex [dict get $::level_partitions $instance] 0]
  }
  return kc_slice
}

proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

foreach clock [get_clocks *] {
  if {!$tree} break
  set name [get_name $clock]
  set latency {}
  set ports {}
  set untimed 0
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      error "flat_timing: unparsed arrival '$arrival' at [get_full_name $pin]"
    }
    # A clock gate held open by case analysis passes no edge in the timer.
    if {abs($arrival) > 1e6} {
      incr untimed
      continue
    }
    dict lappend latency [level_of $instance] $arrival
    foreach pattern $::level_west_column {
      if {[string match $pattern $instance]} {
        lappend ports $arrival
      }
    }
  }

  if {$untimed} {
    figure kc_slice untimed/$name/$run "$untimed registers behind clock gates that case analysis holds open have no arrival"
  }
  set means {}
  set all {}
  dict for {level values} $latency {
    lassign [spread $values] low mean high
    figure $level latency/$name/$run [format "%.1f to %.1f ps, mean %.1f, %d registers" $low $high $mean [llength $values]]
    puts $summary "latency_${name}_$level {$low $mean $high}"
    lappend means $mean
    lappend all {*}$values
  }
  lassign [spread $means] low mean high
  lassign [spread $all] all_low all_mean all_high
  figure kc_slice skew/$name/$run [format "level means %.1f to %.1f ps (%.1f apart), all registers %.1f to %.1f ps (%.1f)" \
    $low $high [expr {$high - $low}] $all_low $all_high [expr {$all_high - $all_low}]]
  puts $summary "skew_${name}_levels [expr {$high - $low}]"
  puts $summary "skew_${name}_registers [expr {$all_high - $all_low}]"
  if {[llength $ports]} {
    lassign [spread $ports] low mean high
    figure kc_slice port_latency/$name/$run [format "%.1f to %.1f ps at %d west-column registers" $low $high [llength $ports]]
    puts $summary "port_latency_$name {$low $high}"
  }
}

foreach check {setup hold} {
  with_output_to_variable skew [list report_clock_skew -$check -digits 1]
  foreach line [split $skew "\n"] {
    regexp {^Clock (\S+)} $line -> clock
    if {[regexp {^\s*(-?[\d.]+) \w+ skew} $line -> value]} {
      figure kc_slice clock_skew/$check/$clock/$run "$value ps worst path skew"
    }
  }
}

close $summary
file rename -force $summary_file.part $summary_file
finish "flat_timing $run"
