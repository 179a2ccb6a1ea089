# ---------------------------------------------------------------------------
# output_timing.tcl : clock to output of a routed level, as the sign-off
# timer finds it, at a grid of loads
# ---------------------------------------------------------------------------
# LEVEL=kc_bank LIBS="..." NETLIST=final.v SDC=views_slow.sdc SPEF=final.spef
# PLAN=kc_bank_slow.plan OUT=kc_bank_slow.outputs.txt sta -exit output_timing.tcl
#
# The router writes the timing model, and its timer computes a driver's
# delay into the resistance of the via stack up to an output pin (some
# 100 ohm in a bank) differently from the sign-off timer: 227.7 against
# 235.0 ps for a bank's BUFx6f output buffer at 184 fF, the tables' highest
# load, at SS. The models were then up to 7 ps fast at high load
# (Puku-KC Specification, section 9.5). This script times the level with
# the sign-off timer and its extracted wires, and output_tables.py sets the
# model's output tables to what it finds.
#
# PLAN, written by output_tables.py --plan from the model, gives on its
# first line the grid of loads and then the outputs to time, one a line.
# OUT gets one line for each output and load, with its clock port: the
# arrival and slew at the output on the latest path, rising and falling,
# then on the earliest, with the clock rising at 0 with no slew at its port
# and no derates, as the model's first table row holds them.

foreach name {LEVEL LIBS NETLIST SDC SPEF PLAN OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "output timing: $name is not set"
  }
}
foreach file [list {*}$::env(LIBS) $::env(NETLIST) $::env(SDC) $::env(SPEF) $::env(PLAN)] {
  if {![file exists $file]} {
    error "output timing: $file is missing"
  }
}

proc read_plan {file} {
  set handle [open $file]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set grid [lassign [split [lindex $lines 0]] word]
  if {$word ne "loads" || ![llength $grid] || [lsearch -not -regexp $grid {^[0-9.]+$}] >= 0} {
    error "output timing: $file line 1 unparsed: [string range [lindex $lines 0] 0 59]"
  }
  set outputs [lrange $lines 1 end]
  if {![llength $outputs] || [lsearch -regexp $outputs {\s}] >= 0} {
    error "output timing: $file names no outputs, or not one a line"
  }
  return [list $grid $outputs]
}

foreach library $::env(LIBS) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# The ports count from the built tree's mean arrival, as when the model was
# written, from the same copy of the constraints.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The model holds delays without derates.
unset_timing_derate

# Clocks that enter at a port; a model arc is related to that port.
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  set sources [$clock sources]
  if {[llength $sources] != 1 || [llength [get_ports -quiet [get_full_name [lindex $sources 0]]]] != 1} {
    continue
  }
  if {[lindex [$clock waveform] 0] != 0} {
    error "output timing: clock [get_name $clock] does not rise at 0"
  }
  lappend clocks $clock
  lappend clock_ports [get_full_name [lindex $sources 0]]
}
if {![llength $clocks]} {
  error "output timing: no clock enters at a port"
}
set_input_transition 0 [get_ports $clock_ports]
set clock_names [lmap clock $clocks {get_name $clock}]

lassign [read_plan $::env(PLAN)] grid names
set ports [get_ports $names]
if {[llength $ports] != [llength $names]} {
  error "output timing: [llength $names] outputs planned, [llength $ports] found"
}
set handle [open $::env(OUT).part w]
set lines 0
foreach load $grid {
  set_load $load $ports
  # The timer drops a port net's parasitics when its load changes after
  # timing, so the level's file is read again at each load.
  read_spef $::env(SPEF)
  foreach port $ports {
    set name [get_full_name $port]
    if {[get_property $port direction] ne "output"} {
      error "output timing: $name is not an output"
    }
    # Each output has arcs from one clock port in the model, so its latest
    # and earliest paths start at registers of one clock that enters at a
    # port, and its arrivals are that clock's.
    set clock {}
    foreach side {max min} {
      set end [lindex [find_timing_paths -to $port -path_delay $side] 0]
      if {$end eq ""} {
        error "output timing: no $side path to $name"
      }
      lappend clock [get_name [get_property $end startpoint_clock]]
    }
    set clock [lsort -unique $clock]
    if {[llength $clock] != 1 || [lsearch -exact $clock_names $clock] < 0} {
      error "output timing: $name is clocked by '$clock', not by one clock of a port"
    }
    set clock [get_clocks $clock]
    set figures {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -from $clock -${edge}_to $port -path_delay $side] 0]
        if {$end eq ""} {
          error "output timing: no $side $edge path to $name"
        }
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set slew [get_property $port slew_${side}_$edge]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6
            || ![string is double -strict $slew] || abs($slew) > 1e6} {
          error "output timing: unparsed figures '$arrival' '$slew' at $name"
        }
        lappend figures [format %.3f $arrival] [format %.3f $slew]
      }
    }
    puts $handle [join [list $name [get_full_name [lindex [$clock sources] 0]] $load {*}$figures]]
    incr lines
  }
}
close $handle
file rename -force $::env(OUT).part $::env(OUT)
puts "output timing: $::env(LEVEL), [llength $ports] outputs at [llength $grid] loads, $lines lines in $::env(OUT)"
