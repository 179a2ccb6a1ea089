# ---------------------------------------------------------------------------
# flat_timing.tcl : timing of the whole hierarchy, flat
# ---------------------------------------------------------------------------
# FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="..." sta -exit scripts/flat_timing.tcl
# FLAT_ESTIMATE=LEVEL FLAT_LIBS="..." openroad -exit scripts/flat_timing.tcl
# FLAT_EDIT is sourced after the constraints, to damage a run on purpose,
# and FLAT_SUMMARY then keeps its figures apart. FLAT_REVISION=eco12 times
# the ECO revision and FLAT_REVISION=eco2 ECO 2 alone on the base banks.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set levels {kc_bank kc_lookup kc_slice}

# levels of a revision
set revision [expr {[info exists ::env(FLAT_REVISION)] ? $::env(FLAT_REVISION) : ""}]
foreach level $levels {
  set dir($level) $build/$level
}
switch -- $revision {
  "" {
    set out $build/checks/flat_timing
  }
  eco12 {
    set dir(kc_bank) $build/kc_bank_eco1
    set dir(kc_slice) $build/kc_slice_eco12
    set out $build/checks/flat_timing_eco12
  }
  eco2 {
    set dir(kc_slice) $build/kc_slice_eco2
    set out $build/checks/flat_timing_eco2
  }
  default {
    error "flat_timing: unknown revision '$revision'"
  }
}
file mkdir $out

if {[info commands suppress_message] eq ""} {
  proc suppress_message {args} {}
}
source flow/kc_slice/setup.tcl

# The final netlist where it exists, else the latest placed one.
proc placed_stage {level} {
  global dir
  foreach stage {final route cts place gplace} {
    if {[file exists $dir($level)/$stage.v]} {
      return $stage
    }
  }
  error "flat_timing: $level has no placed netlist in $dir($level)"
}

proc parasitics {level stage} {
  global dir out
  if {[file exists $dir($level)/$stage.spef]} {
    return [list $dir($level)/$stage.spef extracted]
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
      read_lef $dir($block)/$block.lef
      read_liberty $dir($block)/${block}_slow.lib
    }
  }
  read_def $dir($level)/$stage.def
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
source scripts/flat_parasitics.tcl
source scripts/gate_test.tcl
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
  read_verilog $dir($level)/$stage($level).v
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

# Nets across partition edges
set joined_file $out/$mode.$corner.joined.spef
if {[info exists ::env(FLAT_SUMMARY)]} {
  set joined_file [file rootname $summary_file].joined.spef
}
set parts [dict map {instance entry} $::level_partitions {set spef([lindex $entry 0])}]
puts "NOTE  [read_joined_parasitics $joined_file $spef(kc_slice) $parts]"

# Before the top's tree is built its clocks stay ideal, as in its flow.
set tree [expr {$stage(kc_slice) in {cts route eco final}}]
if {$tree} {
  set ::clock_tree_built 1
} else {
  puts "NOTE  kc_slice has no clock tree yet ($stage(kc_slice)): clocks ideal, no latency figures"
}

# ===========================================================================
# Constraints
# ===========================================================================

# The top's port budgets count from the mean clock arrival at its own
# registers, since sign-off sees the partitions only as timing models. Each
# partition's clock is held at 0 where it enters while the SDC picks its
# reference register, and released after. Case analysis serves here because
# a lifted set_disable_timing leaves the timer's clock network stale.
set entries {}
dict for {instance entry} $::level_partitions {
  lappend entries {*}[get_pins -of_objects [get_nets $instance/clk] -filter "direction == input && is_hierarchical == 0"]
}
set ::env(SIGNOFF_MODE) $mode
set_case_analysis 0 $entries
set sdc constraints/kc_slice.$mode.sdc
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set sdc constraints/kc_slice.$::env(GRADE).$mode.sdc
}
read_sdc $sdc
unset_case_analysis $entries

set gate_tests [hold_gate_tests]
if {$gate_tests} {
  figure kc_slice gate_test/$run "SE held at 0 on $gate_tests clock gates, so that their registers are timed"
}

if {[info exists ::env(FLAT_EDIT)] && $::env(FLAT_EDIT) ne ""} {
  source $::env(FLAT_EDIT)
}

# ===========================================================================
# Annotation
# ===========================================================================

verdict kc_slice flat_parasitics/$run [expr {![llength $spef_messages]}] \
  "[expr {[dict size $::level_partitions] + 2}] SPEF files read, [llength $spef_messages] reader messages [lrange $spef_messages 0 1]"

lassign [annotation] bare partial
verdict kc_slice flat_annotation/$run [expr {![llength $bare]}] \
  "[llength $bare] loaded drivers without parasitics [lrange $bare 0 2]"

# Every top net on a partition pin must be a joined net, and its network
# must hold the wire that the levels' files give it together.
set joined_total {}
set in [open $joined_file]
foreach {- name total} [regexp -all -line -inline {^\*D_NET (\S+) (\S+)$} [read $in]] {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    error "flat_timing: joined net $name is not in the netlist"
  }
  dict set joined_total [get_full_name $net] $total
}
close $in
set crossing {}
dict for {instance entry} $::level_partitions {
  foreach pin [get_pins $instance/*] {
    set net [$pin net]
    if {$net ne "NULL"} {
      dict set crossing [get_full_name $net] $net
    }
  }
}
set unjoined {}
set mismatched {}
set worst_error 0.0
dict for {name net} $crossing {
  if {![dict exists $joined_total $name]} {
    lappend unjoined $name
    continue
  }
  set total [dict get $joined_total $name]
  set wire [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e12}]
  set deviation [expr {abs($wire - $total) / $total}]
  set worst_error [expr {max($worst_error, $deviation)}]
  if {$deviation > 1e-3} {
    lappend mismatched [format "%s %.5f pF of %.5f" $name $wire $total]
  }
}
verdict kc_slice flat_joined/$run [expr {![llength $unjoined] && ![llength $mismatched] && ![llength $partial]}] \
  [format "%d of %d nets across partition edges joined, %d with wire more than 0.1%% off the levels' sum (worst %.2f%%), %d drivers missing loads %s" \
    [expr {[dict size $crossing] - [llength $unjoined]}] [dict size $crossing] [llength $mismatched] \
    [expr {100 * $worst_error}] [llength $partial] [lrange [concat $unjoined $mismatched $partial] 0 2]]

# ===========================================================================
# Clocks and endpoints
# ===========================================================================

proc level_of {name} {
  set instance [lindex [split $name /] 0]
  if {[dict exists $::level_partitions $instance]} {
    return [lindex [dict get $::level_partitions $instance] 0]
  }
  return kc_slice
}

# A register whose clock case analysis stops has no arrival at all.
set untimed 0
set stopped {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    error "flat_timing: unparsed arrival '$arrival' at [get_full_name $pin]"
  }
  if {abs($arrival) > 1e6} {
    incr untimed
    lappend stopped [get_full_name $pin]
  }
}

# Each gap that the timer finds is counted from its heading, and a line
# that belongs to no heading stops the check.
with_output_to_variable gaps {check_setup -verbose -no_clock -unconstrained_endpoints}
set unclocked 0
set unconstrained 0
set heading ""
set examples {}
foreach line [split $gaps "\n"] {
  if {[regexp {There (?:is|are) (\d+) unclocked register} $line -> count]} {
    set unclocked $count
    set heading unclocked
  } elseif {[regexp {There (?:is|are) (\d+) unconstrained endpoint} $line -> count]} {
    set unconstrained $count
    set heading unconstrained
  } elseif {[string trim $line] eq ""} {
    continue
  } elseif {$heading ne "" && [string match "  *" $line]} {
    dict lappend examples $heading [string trim $line]
  } else {
    error "flat_timing: unparsed check_setup line '$line'"
  }
}
set first_unclocked [lrange [lsort -unique [concat $stopped [expr {[dict exists $examples unclocked] ? [dict get $examples unclocked] : {}}]]] 0 2]
verdict kc_slice flat_clocked/$run [expr {!$unclocked && !$untimed}] \
  "$unclocked register clock pins without a clock, $untimed without an arrival $first_unclocked"
verdict kc_slice flat_constrained/$run [expr {!$unconstrained}] \
  "$unconstrained unconstrained endpoints [expr {[dict exists $examples unconstrained] ? [lrange [dict get $examples unconstrained] 0 2] : {}}]"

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
puts $summary "netlists {[lmap level $levels {list $level $stage($level) [lindex [exec sha256sum $dir($level)/$stage($level).v] 0]}]}"
puts $summary "tree $tree"
puts $summary "joined_nets [dict size $joined_total]"

# Every path counts, from and to the ports too. The five worst endpoints of
# each check are listed, and their paths written in full.
set paths_file $out/$mode.$corner.paths
if {[info exists ::env(FLAT_SUMMARY)]} {
  set paths_file [file rootname $summary_file].paths
}
file delete -force $paths_file
foreach {check side} {setup max hold min} {
  lassign [slack_figures $side] wns tns
  verdict kc_slice flat_$check/$run [expr {$wns >= 0}] [format "WNS %.1f ps, TNS %.1f ps, port paths included" $wns $tns]
  puts $summary "${check}_wns $wns"
  puts $summary "${check}_tns $tns"

  set rank 0
  foreach end [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    if {[incr rank] > 5} break
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    figure kc_slice worst_$check/$rank/$run [format "%.1f ps from %s to %s" $slack $start $finish]
  }
  with_output_to_variable paths [list report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1]
  set report [open $paths_file a]
  puts $report $paths
  close $report
}

# ===========================================================================
# Clock latency and skew across levels
# ===========================================================================

# Latency of the rising edge at each register, late, grouped by the level
# that holds the register. The port registers of the west column are held
# apart for the specification's short branch.
proc spread {values} {
  set sorted [lsort -real $values]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# A partition counts an input from the other partition's registers
# edge_skew later than its driver guarantees, so the mean arrival of each
# bank may lie at most that far from the lookup/replay partition's. The top
# times its own edges against the partitions' models.
set edge_skew ""
foreach line [split [read [set handle [open constraints/kc_lookup.func.sdc]]] \n] {
  regexp {^set edge_skew\s+([0-9.]+)} $line -> edge_skew
}
close $handle
if {$edge_skew eq ""} {
  error "flat_timing: no edge_skew in constraints/kc_lookup.func.sdc"
}

set top_mean {}
foreach clock [get_clocks *] {
  if {!$tree} break
  set name [get_name $clock]
  set latency {}
  set placed {}
  set ports {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set instance [get_full_name [get_cells -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival) > 1e6} continue
    dict lappend latency [level_of $instance] $arrival
    set part [lindex [split $instance /] 0]
    dict lappend placed [expr {[dict exists $::level_partitions $part] ? $part : "top"}] $arrival
    foreach pattern $::level_west_column {
      if {[string match $pattern $instance]} {
        lappend ports $arrival
      }
    }
  }

  set means {}
  set all {}
  dict for {level values} $latency {
    lassign [spread $values] low mean high
    figure $level latency/$name/$run [format "%.1f to %.1f ps, mean %.1f, %d registers" $low $high $mean [llength $values]]
    puts $summary "latency_${name}_$level {$low $mean $high}"
    lappend means $mean
    lappend all {*}$values
    if {$level eq "kc_slice"} {
      dict set top_mean $name $mean
    }
  }
  lassign [spread $means] low mean high
  lassign [spread $all] all_low all_mean all_high
  figure kc_slice skew/$name/$run [format "level means %.1f to %.1f ps (%.1f apart), all registers %.1f to %.1f ps (%.1f)" \
    $low $high [expr {$high - $low}] $all_low $all_high [expr {$all_high - $all_low}]]
  puts $summary "skew_${name}_levels [expr {$high - $low}]"
  if {[dict exists $placed u_lookup]} {
    set lookup [lindex [spread [dict get $placed u_lookup]] 1]
    set worst -1
    dict for {part values} $placed {
      if {$part in {top u_lookup}} continue
      set gap [expr {abs([lindex [spread $values] 1] - $lookup)}]
      if {$gap > $worst} {
        set worst $gap
        set worst_part $part
      }
    }
    if {$worst < 0} {
      verdict kc_slice level_skew/$name/$run 0 "no bank registers on $name"
    } else {
      verdict kc_slice level_skew/$name/$run [expr {$worst <= $edge_skew}] \
        [format "bank means at most %.1f ps from the lookup/replay partition's (%s), at most %s" $worst $worst_part $edge_skew]
    }
  }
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

# ===========================================================================
# Port reference
# ===========================================================================

# The constraints as the timer holds them name the register that each port
# delay counts from. Behind a built tree it must be a top register.
set sdc_file $out/$mode.$corner.sdc
if {[info exists ::env(FLAT_SUMMARY)]} {
  set sdc_file [file rootname $summary_file].sdc
}
write_sdc -no_timestamp -digits 3 $sdc_file
set in [open $sdc_file]
set references {}
foreach line [split [read $in] "\n"] {
  if {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin 1
  }
}
close $in
foreach clock [lsort [dict keys $top_mean]] {
  if {![dict exists $references $clock]} {
    verdict kc_slice flat_reference/$clock/$run 0 "no port delay of $clock counts from a register, although the tree is built"
    continue
  }
  set pins [dict keys [dict get $references $clock]]
  set outside [lmap pin $pins {if {[level_of $pin] eq "kc_slice"} continue; set pin}]
  set arrivals [lmap pin $pins {format %.1f [get_property [get_pins $pin] arrival_max_rise]}]
  verdict kc_slice flat_reference/$clock/$run [expr {![llength $outside]}] \
    [format "port delays count from %s at %s ps, top registers' mean %.1f ps" [join $pins ", "] [join $arrivals ", "] [dict get $top_mean $clock]]
  puts $summary "reference_$clock {$pins}"
}

# ===========================================================================
# Change made by joining
# ===========================================================================

# The top's own file, read again, puts back the networks that the levels'
# files alone give the nets across partition edges. Every endpoint is timed
# joined and unjoined, and the changes are compared.
proc endpoint_slacks {} {
  set slacks {}
  foreach pin [sta::endpoints] {
    dict set slacks [get_full_name $pin] [list [get_property $pin slack_max] [get_property $pin slack_min]]
  }
  return $slacks
}

proc timed {slack} {
  expr {[string is double -strict $slack] && abs($slack) < 1e6}
}

set joined_slacks [endpoint_slacks]
set joined_wns [list [lindex [slack_figures max] 0] [lindex [slack_figures min] 0]]
set read_before [llength $spef_messages]
read_parasitics $spef(kc_slice)
if {[llength $spef_messages] != $read_before} {
  error "flat_timing: [lindex $spef_messages end]"
}
lassign [annotation] - unjoined_partial
set bare_wire 0
dict for {name net} $crossing {
  if {[$net wire_capacitance [sta::cmd_scene] max] == 0.0} {
    incr bare_wire
  }
}
figure kc_slice unjoined/$run "[llength $unjoined_partial] drivers miss loads, $bare_wire of [dict size $crossing] nets across partition edges are timed without wire"
puts $summary "unjoined_partial [llength $unjoined_partial]"
puts $summary "unjoined_bare_wire $bare_wire"

set unjoined_slacks [endpoint_slacks]
foreach {check side index} {setup max 0 hold min 1} {
  set unjoined_wns [lindex [slack_figures $side] 0]
  set low {}
  set high {}
  dict for {pin slacks} $joined_slacks {
    set after [lindex $slacks $index]
    set before [lindex [dict get $unjoined_slacks $pin] $index]
    if {![timed $after] || ![timed $before]} continue
    set change [expr {$after - $before}]
    if {$low eq "" || $change < [lindex $low 0]} {
      set low [list $change $pin $after]
    }
    if {$high eq "" || $change > [lindex $high 0]} {
      set high [list $change $pin $after]
    }
  }
  if {$low eq ""} {
    error "flat_timing: no endpoint with $check slack both joined and unjoined"
  }
  figure kc_slice join_change/$check/$run [format "WNS %.1f ps joined, %.1f ps unjoined, endpoint change %+.1f ps (%s, now %.1f ps) to %+.1f ps (%s, now %.1f ps)" \
    [lindex $joined_wns $index] $unjoined_wns {*}$low {*}$high]
  puts $summary "${check}_wns_unjoined $unjoined_wns"
  puts $summary "${check}_join_change {$low $high}"
}

close $summary
file rename -force $summary_file.part $summary_file
finish "flat_timing $run"
