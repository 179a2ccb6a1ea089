# ---------------------------------------------------------------------------
# model_check.tcl : timing models against the layouts they came from
# ---------------------------------------------------------------------------
# MODEL_SIDE=layout|model MODEL_REVISION=base MODEL_LEVEL=kc_bank
# MODEL_CORNER=slow MODEL_LIBS="..." sta -exit scripts/model_check.tcl
# MODEL_SIDE=report tclsh scripts/model_check.tcl
# MODEL_EDIT is sourced before the model is read, to damage it on purpose,
# and MODEL_OUT then keeps its files apart.

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set out_root $build/checks/model_check
set side $::env(MODEL_SIDE)

# The ECO revision hands off the base lookup/replay model.
set revisions {base {kc_bank kc_lookup kc_slice} eco {kc_bank kc_slice}}
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set revisions [list $::env(GRADE) {kc_bank kc_lookup kc_slice}]
}
set corners {slow typical fast}
set checks {setup hold late early}

# A model may be pessimistic at any port, and optimistic by at most this
# much (Puku-KC Specification, section 9.5).
set tolerance 2.0

source scripts/pending.tcl
source scripts/flat_parasitics.tcl

# ===========================================================================
# Report of every model and corner (tclsh)
# ===========================================================================

if {$side eq "report"} {
  set report_file $out_root/report.txt
  set report [open $report_file.part w]
  puts $report "Timing models against their layouts, functional mode"
  puts $report ""
  dict for {revision levels} $revisions {
    set source "no SOURCE file"
    if {[file exists $build/handoff/$revision/SOURCE]} {
      set in [open $build/handoff/$revision/SOURCE]
      set source [string map {"\n" "; "} [string trim [read $in]]]
      close $in
    }
    puts $report "$revision: models, netlists and SPEF of $build/handoff/$revision, $source"
  }
  puts $report ""
  puts $report "Worst difference of each model and corner at any port, model slack less layout"
  puts $report "slack in ps: positive where the model is optimistic, which may be at most $tolerance ps."
  puts $report ""

  set titles {setup "input setup" hold "input hold" late "clock to output, max" early "clock to output, min"}
  set line [format "%-8s %-10s %-8s" revision model corner]
  foreach check $checks {
    append line [format " %-30s" [dict get $titles $check]]
  }
  puts $report $line
  set expected 0
  set found 0
  dict for {revision levels} $revisions {
    foreach level $levels {
      foreach corner $corners {
        set row_file $out_root/$revision/$level.$corner.row
        incr expected
        if {![file exists $row_file]} {
          verdict $level row/$revision/$corner 0 "no result, $row_file is missing"
          continue
        }
        incr found
        set in [open $row_file]
        set row [read $in]
        close $in
        set line [format "%-8s %-10s %-8s" $revision $level $corner]
        foreach check $checks {
          lassign [dict get $row $check] difference port
          append line [format " %6s %-23s" $difference $port]
        }
        puts $report $line
      }
    }
  }

  puts $report ""
  puts $report "Ports that an exception or a second clock touches, and ports without timed paths:"
  dict for {revision levels} $revisions {
    foreach level $levels {
      foreach corner $corners {
        set notes_file $out_root/$revision/$level.$corner.notes
        if {![file exists $notes_file]} continue
        set in [open $notes_file]
        foreach entry [split [string trim [read $in]] "\n"] {
          if {$entry ne ""} {
            puts $report [format "%-8s %-10s %-8s %s" $revision $level $corner $entry]
          }
        }
        close $in
      }
    }
  }
  close $report
  file rename -force $report_file.part $report_file
  verdict model rows [expr {$found == $expected}] "$found of $expected models and corners compared, table in $report_file"
  finish "model_check report"
}

# ===========================================================================
# Session
# ===========================================================================

set revision $::env(MODEL_REVISION)
set level    $::env(MODEL_LEVEL)
set corner   $::env(MODEL_CORNER)
set run      $revision/$corner
set handoff  $build/handoff/$revision
set out      $out_root/$revision
if {[info exists ::env(MODEL_OUT)]} {
  set out $::env(MODEL_OUT)
}
file mkdir $out
file delete -force $out/$level.$corner.$side.txt $out/$level.$corner.$side.lifted.txt \
  $out/$level.$corner.row $out/$level.$corner.notes
source flow/kc_slice/setup.tcl

proc need {file} {
  if {![file exists $file]} {
    error "model_check: $file is missing"
  }
  return $file
}

foreach library $::env(MODEL_LIBS) {
  read_liberty $library
}

# ===========================================================================
# Layout
# ===========================================================================

if {$side eq "layout"} {
  if {$level eq "kc_slice"} {
    foreach block $::level_blocks {
      read_verilog [need $handoff/netlist/$block.v]
    }
  }
  read_verilog [need $handoff/netlist/$level.v]
  link_design $level

  set spef [need $handoff/spef/${level}_$corner.spef]
  if {$level eq "kc_slice"} {
    # Without the joined nets across partition edges the slice model would
    # look up to 33 ps optimistic at the partitions' scan ports.
    set parts [dict map {instance entry} $::level_partitions {need $handoff/spef/[lindex $entry 0]_$corner.spef}]
    figure $level joined/$run [read_joined_parasitics $out/kc_slice.$corner.joined.spef $spef $parts]
  } else {
    read_parasitics $spef
  }
  verdict $level parasitics/$run [expr {![llength $spef_messages]}] \
    "[llength $spef_messages] reader messages [lrange $spef_messages 0 1]"
}

# ===========================================================================
# Model in a wrapper
# ===========================================================================

# one instance, each pin on a port of its own name
if {$side eq "model"} {
  set ::model_lib [need $handoff/lib/${level}_$corner.lib]
  if {[info exists ::env(MODEL_EDIT)] && $::env(MODEL_EDIT) ne ""} {
    source $::env(MODEL_EDIT)
  }
  read_liberty $::model_lib
  set cell [lindex [get_lib_cells -quiet ${level}_$corner/$level] 0]
  if {$cell eq ""} {
    error "model_check: $::model_lib holds no cell $level"
  }

  set names {}
  set declarations {}
  set connections {}
  set ports [$cell liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    if {[$port is_pwr_gnd]} continue
    set name [get_name $port]
    set range ""
    if {[$port is_bus] && ![regexp {^([^\[]+)(\[\d+:\d+\])$} [$port bus_name] -> name range]} {
      error "model_check: unparsed bus [$port bus_name]"
    }
    lappend names $name
    lappend declarations "  [get_property $port direction] $range $name;"
    lappend connections ".$name\($name\)"
  }
  $ports finish

  set wrapper $out/${level}_model.$corner.v
  set file [open $wrapper w]
  puts $file "module ${level}_model ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  $level u_model ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $wrapper
  link_design ${level}_model
}

# ===========================================================================
# Constraints
# ===========================================================================

# The models were written from the level's functional constraints without
# driving cells, outside sign-off, so scan enable and test mode stay free
# here too. The constraints are read before the clocks are propagated, so
# that port delays count from the clock port on both sides and not from a
# register that the wrapper does not have.
set sdc_copy $out/$level.$side.$corner.sdc
set sdc_file constraints/$level.func.sdc
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set sdc_file constraints/$level.$::env(GRADE).func.sdc
}
set source_file [open $sdc_file]
set copy [open $sdc_copy w]
foreach line [split [read $source_file] "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $copy $line
  }
}
close $source_file
close $copy

# Path exceptions are recorded as they are read, to be lifted later.
set exceptions {}
foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path} {
  rename $command sdc_$command
  proc $command {args} [format {
    lappend ::exceptions [list %1$s $args]
    eval [linsert $args 0 sdc_%1$s]
  } $command]
}

unset -nocomplain ::env(SIGNOFF_MODE) ::clock_tree_built
read_sdc $sdc_copy
set_propagated_clock [all_clocks]

# Clock to output is read as the arrival at the port.
foreach clock [all_clocks] {
  if {[lindex [$clock waveform] 0] != 0} {
    error "model_check: clock [get_name $clock] does not rise at 0"
  }
}

# ===========================================================================
# Annotation
# ===========================================================================

# Tie cells and unread outputs drive no wire. A driver without parasitics,
# or one whose network misses loads, means a SPEF that does not match its
# netlist.
if {$side eq "layout"} {
  lassign [annotation] bare partial
  verdict $level annotation/$run [expr {![llength $bare] && ![llength $partial]}] \
    [string trim "[llength $bare] loaded drivers without parasitics, [llength $partial] partly annotated [lrange [concat $bare $partial] 0 2]"]
}

# ===========================================================================
# Port figures
# ===========================================================================

# Each port's worst path gives its slack and the figure that a Liberty arc
# holds: the setup or hold requirement of an input against the clock edge
# at the clock port, and the delay from that edge to an output. The paths
# are searched from each port, because the timer gives a port that drives
# nothing a finite slack.
proc port_figures {{ports {}}} {
  set clock_names [lmap clock [all_clocks] {get_full_name [lindex [$clock sources] 0]}]
  if {![llength $ports]} {
    set ports [get_ports *]
  }
  set figures {}
  foreach port $ports {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in $clock_names} {
      dict set figures $name [list clock]
      continue
    }
    set entry [list $direction]
    set option [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach side {max min} {
      set end [lindex [find_timing_paths $option $port -path_delay $side -sort_by_slack \
        -group_path_count 1 -endpoint_path_count 1] 0]
      if {$end eq ""} {
        lappend entry {}
        continue
      }
      set slack [get_property $end slack]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        error "model_check: unparsed slack '$slack' at $name"
      }
      set arrival [sta::time_sta_ui [$end data_arrival_time]]
      if {$direction eq "input"} {
        set start [get_property [lindex [get_property $end points] 0] arrival]
        set margin [sta::time_sta_ui [$end margin]]
        set latency [sta::time_sta_ui [$end target_clk_delay]]
        set path [expr {$arrival - $start}]
        set value [expr {$side eq "max" ? $path + $margin - $latency : $latency + $margin - $path}]
      } else {
        set value $arrival
      }
      set clocks [lmap clock [list [get_property $end startpoint_clock] [get_property $end endpoint_clock]] {
        expr {$clock eq "" ? "-" : [get_name $clock]}
      }]
      lappend entry [list [format %.2f $slack] [format %.2f $value] {*}$clocks]
    }
    dict set figures $name $entry
  }
  return $figures
}

proc write_figures {file figures} {
  set handle [open $file.part w]
  dict for {name entry} $figures {
    puts $handle [list $name {*}$entry]
  }
  close $handle
  file rename -force $file.part $file
}

proc read_figures {file} {
  set handle [open [need $file]]
  set figures {}
  foreach line [split [string trim [read $handle]] "\n"] {
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  close $handle
  return $figures
}

proc object_names {value} {
  join [lmap object $value {get_full_name $object}] " "
}

set figures [port_figures]
write_figures $out/$level.$corner.$side.txt $figures

# ===========================================================================
# Port exceptions lifted
# ===========================================================================

# The model was written with the level's exceptions, and the chip top may
# apply them to the model's pins, so every port is timed as written first.
# Exceptions that name ports or pins are then lifted on both sides, and the
# ports whose figures change are judged without them. Exceptions between
# clocks stay, because the top applies them to the same clocks. An
# exception that names ports alone can change only their figures.
set affected {}
set every_port 0
foreach exception $exceptions {
  lassign $exception command arguments
  set lift {}
  set names_objects 0
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    if {$word in {-setup -hold -rise -fall}} {
      lappend lift $word
    } elseif {[regexp {^-(rise_|fall_)?(from|through|to)$} $word -> edge position]} {
      set arguments [lassign $arguments value]
      lappend lift $word $value
      foreach object $value {
        if {[string match *_p_Clock $object]} continue
        set names_objects 1
        if {$position eq "through" || ![string match *_p_Port $object]} {
          set every_port 1
        } else {
          lappend affected $object
        }
      }
    } elseif {$word eq "-comment"} {
      set arguments [lrange $arguments 1 end]
    }
  }
  set text [lmap item $lift {expr {[string match _*_p_* $item] ? [object_names $item] : $item}}]
  if {!$names_objects} {
    figure $level exception/$run "$command $text kept, it names clocks only"
    continue
  }
  unset_path_exceptions {*}$lift
  figure $level exception/$run "$command $text lifted"
}

set lifted $figures
if {$every_port} {
  set lifted [port_figures]
} elseif {[llength $affected]} {
  set lifted [dict merge $figures [port_figures [lsort -unique $affected]]]
}
write_figures $out/$level.$corner.$side.lifted.txt $lifted

if {$side eq "layout"} {
  figure $level figures/$run "layout figures in $out/$level.$corner.layout.txt"
  finish "model_check layout $level/$run"
}

# ===========================================================================
# Comparison
# ===========================================================================

# Both sides carry the same port delays, so at every port the model's slack
# less the layout's is the model's own error, positive where the model is
# optimistic.
set layout        [read_figures $out_root/$revision/$level.$corner.layout.txt]
set layout_lifted [read_figures $out_root/$revision/$level.$corner.layout.lifted.txt]

# clocks of the model's arcs at each pin
set arcs {}
foreach pin [get_pins u_model/*] {
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] in {setup hold recovery removal "Reg Clk to Q"}} {
      dict set arcs [get_property $pin lib_pin_name] [get_property [get_property $edge from_pin] lib_pin_name] 1
    }
  }
}

set check_names {input {setup hold} output {late early}}
set worst {}
set unmatched {}
set one_sided {}
set no_path {}
set kept {}
set optimistic {}
set exception_text {}
set crossings {}
set clock_ports {}
set compared 0

foreach name [lsort -dictionary [dict keys [dict merge $layout $figures]]] {
  if {![dict exists $figures $name]} {
    lappend unmatched "$name (no model pin)"
    continue
  }
  if {![dict exists $layout $name]} {
    lappend unmatched "$name (no layout port)"
    continue
  }
  set written_layout [dict get $layout $name]
  set written_model  [dict get $figures $name]
  set direction [lindex $written_layout 0]
  if {$direction ne [lindex $written_model 0]} {
    lappend unmatched "$name ($direction in the layout, [lindex $written_model 0] in the model)"
    continue
  }
  if {$direction eq "clock"} {
    lappend clock_ports $name
    continue
  }
  set lifted_layout [dict get $layout_lifted $name]
  set lifted_model  [dict get $lifted $name]
  set touched [expr {$written_layout ne $lifted_layout || $written_model ne $lifted_model}]

  # the port's own clock against the clocks of its arcs
  set own {}
  foreach entry [lrange $written_layout 1 2] {
    if {[llength $entry]} {
      lappend own [lindex $entry [expr {$direction eq "input" ? 2 : 3}]]
    }
  }
  if {[dict exists $arcs $name] && [llength $own]} {
    foreach clock [dict keys [dict get $arcs $name]] {
      if {$clock ni $own} {
        lappend crossings "$name [lindex $own 0] to $clock"
      }
    }
  }

  foreach check [dict get $check_names $direction] index {1 2} {
    set layout_written [lindex $written_layout $index]
    set model_written  [lindex $written_model $index]
    set layout_entry [lindex [expr {$touched ? $lifted_layout : $written_layout}] $index]
    set model_entry  [lindex [expr {$touched ? $lifted_model : $written_model}] $index]
    set changed [expr {$layout_written ne [lindex $lifted_layout $index] || $model_written ne [lindex $lifted_model $index]}]
    if {$changed && [llength $layout_written] && [llength $model_written]} {
      lappend exception_text [format "%s %s with the exceptions: model less layout %+.1f ps (slack: layout %.1f, model %.1f ps)" \
        $name $check [expr {[lindex $model_written 0] - [lindex $layout_written 0]}] \
        [lindex $layout_written 0] [lindex $model_written 0]]
    }

    if {![llength $layout_entry] && ![llength $model_entry]} {
      lappend no_path "$name $check"
      continue
    }
    # A check that the exception removes on both sides is one that the
    # model carries the exception for.
    if {$changed && ![llength $model_entry] && ![llength $layout_written] && ![llength $model_written]} {
      lappend kept "$name $check"
      continue
    }
    if {![llength $layout_entry] || ![llength $model_entry]} {
      lappend one_sided "$name $check ([expr {[llength $layout_entry] ? "layout" : "model"}] only)"
      continue
    }

    incr compared
    lassign $layout_entry layout_slack layout_value
    lassign $model_entry model_slack model_value
    set difference [expr {$model_slack - $layout_slack}]
    if {$difference > $tolerance} {
      lappend optimistic [format "%s %s %+.1f ps" $name $check $difference]
    }
    if {![dict exists $worst $check] || $difference > [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $difference $name $layout_value $model_value]
    }
    if {$changed} {
      lappend exception_text [format "%s %s without them: model less layout %+.1f ps (layout %.1f, model %.1f ps)" \
        $name $check $difference $layout_value $model_value]
    }
  }
}

# ===========================================================================
# Verdicts
# ===========================================================================

proc first {items {count 4}} {
  set text [join [lrange $items 0 [expr {$count - 1}]] ", "]
  if {[llength $items] > $count} {
    append text ", ..."
  }
  return $text
}

verdict $level ports/$run [expr {![llength $unmatched]}] \
  [string trim "[dict size $layout] layout ports, [llength $unmatched] without a match [first $unmatched]"]
verdict $level arcs/$run [expr {![llength $one_sided]}] \
  [string trim "[llength $one_sided] port checks timed on one side only [first $one_sided]"]
foreach check $checks {
  if {![dict exists $worst $check]} {
    verdict $level $check/$run 0 "no port compared"
    continue
  }
  lassign [dict get $worst $check] difference port layout_value model_value
  verdict $level $check/$run [expr {$difference <= $tolerance}] \
    [format "worst %+.1f ps at %s (layout %.1f, model %.1f ps), tolerance %.1f ps" \
      $difference $port $layout_value $model_value $tolerance]
}

if {[llength $optimistic]} {
  figure $level optimistic/$run "[llength $optimistic] port checks over the tolerance: [first $optimistic 8]"
}
figure $level compared/$run "$compared port checks compared, clock ports [join $clock_ports {, }]"
if {[llength $no_path]} {
  figure $level no_path/$run "[llength $no_path] port checks with no timed path on either side: [first $no_path 8]"
}
foreach item $kept {
  figure $level kept/$run "$item: removed by a port exception on both sides, the model keeps it"
}
foreach item $exception_text {
  figure $level exception/$run $item
}
foreach item $crossings {
  figure $level crossing/$run "$item: an arc to another clock, the clock exceptions apply"
}

# ===========================================================================
# Results
# ===========================================================================

set row {}
foreach check $checks {
  if {[dict exists $worst $check]} {
    lassign [dict get $worst $check] difference port
    dict set row $check [list [format %+.1f $difference] $port]
  } else {
    dict set row $check [list - -]
  }
}
set handle [open $out/$level.$corner.row w]
puts $handle $row
close $handle

set handle [open $out/$level.$corner.notes w]
foreach item [concat $exception_text \
    [lmap item $kept {set item "$item: removed by a port exception, kept in the model"}] \
    [lmap item $crossings {set item "$item: arc to another clock"}] \
    [lmap item $no_path {set item "$item: no timed path on either side"}]] {
  puts $handle $item
}
close $handle
finish "model_check model $level/$run"
