# ---------------------------------------------------------------------------
# scan_shift.tcl : scan chains traced in the netlist and shifted
# ---------------------------------------------------------------------------
# tclsh scripts/scan_shift.tcl prepare LEVEL    trace, write simulation files
# tclsh scripts/scan_shift.tcl judge LEVEL      compare the shift log with it
# SCAN_EDIT names a Tcl file that changes each netlist's text (module in
# $module) before it is traced and simulated, to damage a run on purpose,
# and SCAN_OUT then keeps its files apart. SCAN_FOLDER takes the level's
# netlist from another build folder, such as that of a late change, and
# SCAN_BLOCKS the partitions' netlists, as in "kc_bank=build/kc_bank_eco1".

lassign $argv step level
set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set folder [expr {[info exists ::env(SCAN_FOLDER)] ? $::env(SCAN_FOLDER) : $level}]
set dir $build/checks/scan_shift/$folder
if {[info exists ::env(SCAN_OUT)]} {
  set dir $::env(SCAN_OUT)
}
# A chain holds at most 600 flip-flops, so 700 shifts leave at least 100
# pattern bits to compare on every chain.
set cycles 700
set partitions {kc_bank kc_lookup}

proc suppress_message {args} {}
source flow/$level/setup.tcl

# The final netlist of a build folder where it exists, else the latest
# placed one.
proc placed_netlist {folder} {
  foreach stage {final route cts place gplace} {
    if {[file exists $folder/$stage.v]} {
      return $folder/$stage.v
    }
  }
  error "scan_shift: no placed netlist in $folder"
}

proc read_text {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}

proc write_text {file text} {
  set out [open $file.part w]
  puts -nonewline $out $text
  close $out
  file rename -force $file.part $file
}

# ===========================================================================
# Netlist
# ===========================================================================

# Instances of a flat gate netlist: master, and net by pin, with buses of
# a partition instance split into bits. Loads by net follow from them.
proc parse_netlist {module text} {
  global master pins loads
  set pattern {\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(([^;]*)\);}
  foreach {- cell name body} [regexp -all -inline $pattern $text] {
    if {$cell eq "module"} continue
    set name [string trimleft $name \\]
    dict set master $module $name $cell
    foreach {- pin value} [regexp -all -inline {\.(\w+)\s*\(\s*(\{[^\}]*\}|[^()]*?)\s*\)} $body] {
      set bits [lmap net [split [string trim $value "{}"] ,] {string trimleft [string trim $net] \\}]
      set width [llength $bits]
      foreach net $bits {
        incr width -1
        set key [expr {[string match "\{*" $value] ? "$pin\[$width\]" : $pin}]
        dict set pins $module $name $key $net
        dict lappend loads "$module $net" [list $name $key]
      }
    }
  }
  if {![dict exists $master $module]} {
    error "scan_shift: no instances read from the $module netlist"
  }
}

# The stops next along a chain from a net, through buffers and inverters:
# a scan input, a partition's chain, or a scan output port.
proc next_stops {module net} {
  global master pins loads
  set stops {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net inverted
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    if {[regexp {^scan_out\[(\d+)\]$} $net]} {
      lappend stops [list port $net $inverted]
      continue
    }
    if {![dict exists $loads "$module $net"]} continue
    foreach load [dict get $loads "$module $net"] {
      lassign $load name pin
      set cell [dict get $master $module $name]
      if {$pin eq "SI" && [string match SDFH* $cell]} {
        lappend stops [list flop $name $inverted]
      } elseif {$cell in $::partitions && [regexp {^scan_in\[(\d+)\]$} $pin -> chain]} {
        lappend stops [list block [list $name $chain] $inverted]
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $cell kind]} {
        set output [dict get $pins $module $name Y]
        lappend queue [list $output [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  return $stops
}

# Flip-flops and inversions of one chain, from scan_in to scan_out, with
# each flip-flop's instance path, place from scan_in and inversion at its
# QN. A scan flip-flop inverts, because the kit's SDFH has only QN.
proc trace_chain {module chain} {
  global master pins traced
  if {[dict exists $traced $module $chain]} {
    return [dict get $traced $module $chain]
  }
  set net "scan_in\[$chain\]"
  set length 0
  set inverted 0
  set members {}
  while 1 {
    set stops [next_stops $module $net]
    if {[llength $stops] == 0} {
      error "chain $chain breaks after $length flip-flops, at net $net"
    }
    if {[llength $stops] > 1} {
      error "chain $chain forks after $length flip-flops, at net $net"
    }
    lassign [lindex $stops 0] kind object flip
    set inverted [expr {$inverted ^ $flip}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        error "chain $chain ends at $object after $length flip-flops"
      }
      break
    }
    if {$kind eq "flop"} {
      incr length
      set inverted [expr {!$inverted}]
      lappend members [list [list $object] $length $inverted]
      set net [dict get $pins $module $object QN]
    } else {
      lassign $object name inner
      lassign [trace_chain [dict get $master $module $name] $inner] inner_length inner_inverted inner_members
      foreach member $inner_members {
        lassign $member path position parity
        lappend members [list [list $name {*}$path] [expr {$length + $position}] [expr {$inverted ^ $parity}]]
      }
      incr length $inner_length
      set inverted [expr {$inverted ^ $inner_inverted}]
      set net [dict get $pins $module $name "scan_out\[$inner\]"]
    }
    if {$length > 100000} {
      error "chain $chain does not end"
    }
  }
  set result [list $length $inverted $members]
  dict set traced $module $chain $result
  return $result
}

# ===========================================================================
# Cell models
# ===========================================================================

# A run-time copy of the kit's models for the cells that the netlists use,
# each flavour named from the kit's RVT model. The project's models of the
# set/reset flip-flop and the clock gate take the place of the kit's.
proc cell_models {cells file} {
  set kit $::env(PLATFORM_DIR)/verilog/stdcell
  set own {}
  foreach model [glob model/*_ASAP7_75t_R.v] {
    lappend own [file rootname [file tail $model]]
  }
  set modules {}
  set primitives {}
  foreach source [lsort [glob $kit/asap7sc7p5t_*.v $kit/empty.v]] {
    set block ""
    foreach line [split [read_text $source] "\n"] {
      if {[regexp {^\s*(module|primitive)\s+(\w+)} $line -> kind name]} {
        set block ""
      }
      append block $line "\n"
      if {[regexp {^\s*(endmodule|endprimitive)} $line]} {
        if {$kind eq "primitive" && ![dict exists $primitives $name]} {
          dict set primitives $name $block
        } elseif {$kind eq "module" && ![dict exists $modules $name]} {
          dict set modules $name $block
        }
        set block ""
      }
    }
  }
  set text "`timescale 1ns / 1ps\n"
  append text {*}[dict values $primitives]
  foreach cell [lsort $cells] {
    if {$cell in $own || $cell in $::partitions || [string match fake* $cell]} continue
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $cell -> stem flavour]} {
      error "scan_shift: $cell is no kit cell"
    }
    if {![dict exists $modules ${stem}R]} {
      error "scan_shift: the kit has no model of ${stem}R"
    }
    regsub "module\\s+${stem}R\\M" [dict get $modules ${stem}R] "module $cell" model
    append text $model
  }
  write_text $file $text
}

# ===========================================================================
# Flip-flops of a late change
# ===========================================================================

# Flip-flops of a netlist text, instance name to cell.
proc flops_of {text} {
  set flops {}
  set pattern {\n\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(}
  foreach {- cell name} [regexp -all -inline $pattern $text] {
    if {[regexp {^(SDF|DFF|ASYNC_DFF)} $cell]} {
      dict set flops [string trimleft $name \\] $cell
    }
  }
  return $flops
}

# A register's name without the cell suffix of synthesis, path joined by /
proc register_name {path} {
  join [lmap name $path {regsub {\$_\w+_$} $name ""}] /
}

# Hierarchical name of a flip-flop's QN in the testbench
proc probe_name {path} {
  set names {}
  foreach name $path {
    lappend names [expr {[regexp {^[A-Za-z_][\w$]*$} $name] ? $name : "\\$name "}]
  }
  return "dut.[join $names .].QN"
}

# ===========================================================================
# Prepare
# ===========================================================================

if {$step eq "prepare"} {
  file mkdir $dir
  file delete -force $dir/trace.txt $dir/sim.log
  set master {}
  set pins {}
  set loads {}
  set traced {}
  set files {}

  # build folder of each netlist
  set sources [dict create $level $build/$folder]
  if {[info exists ::env(SCAN_BLOCKS)]} {
    foreach entry $::env(SCAN_BLOCKS) {
      lassign [split $entry =] block path
      dict set sources $block $path
    }
  }

  # A netlist from another folder than the base level's is compared with
  # the base, and the flip-flops that it adds are listed.
  set modules [expr {$level eq "kc_slice" ? [list {*}$partitions kc_slice] : [list $level]}]
  set revised {}
  foreach module $modules {
    set netlist [placed_netlist [expr {[dict exists $sources $module] ? [dict get $sources $module] : "$build/$module"}]]
    set text [read_text $netlist]
    if {[info exists ::env(SCAN_EDIT)] && $::env(SCAN_EDIT) ne ""} {
      source $::env(SCAN_EDIT)
    }
    write_text $dir/$module.v $text
    lappend files $dir/$module.v
    puts "scan_shift: $module from $netlist"
    parse_netlist $module $text
    set base_netlist [placed_netlist $build/$module]
    if {[file normalize $netlist] ne [file normalize $base_netlist]} {
      set base_flops [flops_of [read_text $base_netlist]]
      set added {}
      dict for {name cell} [flops_of $text] {
        if {![dict exists $base_flops $name]} {
          dict set added $name $cell
        }
      }
      dict set revised $module [list $netlist $base_netlist $added]
    }
  }

  set chains [expr {[info exists ::level_scan_first] ? $::level_scan_first : 0}]
  dict for {domain count} $::level_scan_domains {
    incr chains $count
  }
  set trace [open $dir/trace.txt w]
  set on_chains {}
  set places {}
  set chain_members {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    if {[catch {trace_chain $level $chain} result]} {
      puts $trace [list $chain broken $result]
      continue
    }
    lassign $result length inverted members
    puts $trace [list $chain $length $inverted]
    dict set chain_members $chain $members
    set index 0
    foreach member $members {
      set path [lindex $member 0]
      if {[llength $path] == 1} {
        lappend on_chains [lindex $path 0]
      }
      dict set places $path [list $chain $index]
      incr index
    }
  }
  set flops [lsort [dict keys [dict filter [dict get $master $level] value SDFH*]]]
  puts $trace [list cover [llength [lsort -unique $on_chains]] [llength $on_chains] [llength $flops]]

  # Each new scan flip-flop must stand on a chain, where the simulation
  # watches its QN. Synchronisers stay plain flip-flops off the chains.
  set probes {}
  set skip [expr {[info exists ::level_scan_skip] ? $::level_scan_skip : {}}]
  dict for {module revision} $revised {
    lassign $revision netlist base_netlist added
    set instances [lsort [dict keys [dict filter [dict get $master $level] value $module]]]
    if {$module eq $level} {
      set instances {{}}
    }
    puts $trace [list revision $module $netlist $base_netlist [dict size $added] [llength $instances]]
    dict for {name cell} $added {
      foreach instance $instances {
        set path [list {*}$instance $name]
        if {![string match SDFH* $cell]} {
          set kind plain
          foreach pattern [expr {$module eq $level ? $skip : {}}] {
            if {[string match $pattern $name]} {
              set kind synchroniser
            }
          }
          puts $trace [list new $path $cell $kind]
        } elseif {![dict exists $places $path]} {
          puts $trace [list new $path $cell off]
        } else {
          lassign [dict get $places $path] chain index
          set members [dict get $chain_members $chain]
          lassign [lindex $members $index] - position parity
          set before [register_name [lindex $members $index-1 0]]
          set after [register_name [lindex $members $index+1 0]]
          puts $trace [list new $path $cell chain $chain $position $parity [llength $probes] $before $after]
          lappend probes $path
        }
      }
    }
  }
  close $trace

  cell_models [lsort -unique [concat {*}[lmap module $modules {dict values [dict get $master $module]}]]] $dir/cells.v
  set defines "`define SCAN_DUT $level\n`define SCAN_CHAINS $chains\n`define SCAN_CYCLES $cycles\n"
  if {$level eq "kc_slice"} {
    append defines "`define SCAN_TOP\n"
  }
  if {[llength $probes]} {
    append defines "`define SCAN_PROBE_COUNT [llength $probes]\n"
    append defines "`define SCAN_PROBES \{[join [lmap path $probes {probe_name $path}] {, }]\}\n"
  }
  write_text $dir/defines.sv $defines
  set list [list $dir/defines.sv model/kc_fault_pkg.sv model/fakeram7_128x64.sv model/fakeregfile_128x64.sv \
    {*}[glob model/*_ASAP7_75t_R.v] $dir/cells.v {*}$files tests/scan_shift_tb.sv]
  write_text $dir/files.f "[join $list \n]\n"
  if {[dict size $revised]} {
    puts "scan_shift: [llength $probes] new scan flip-flops watched"
  }
  puts "scan_shift: $chains chains traced, simulation files in $dir"
  exit 0
}

# ===========================================================================
# Judge
# ===========================================================================

source scripts/pending.tcl
set log [read_text $dir/sim.log]
if {![regexp {\nSHIFT done} $log]} {
  error "scan_shift: the shift simulation did not finish, see $dir/sim.log"
}
set inputs {}
set outputs {}
foreach {- cycle in out} [regexp -all -inline -line {^SHIFT (\d+) ([01xz]+) ([01xz]+)$} $log] {
  lappend inputs $in
  lappend outputs $out
}
if {[llength $outputs] != $cycles} {
  error "scan_shift: [llength $outputs] of $cycles shift lines in $dir/sim.log"
}
set probes [lmap {- cycle bits} [regexp -all -inline -line {^PROBE (\d+) ([01xz]+)$} $log] {set bits}]
set width [string length [lindex $outputs 0]]

# bits of one chain in every line, most significant bit first
proc column {lines chain} {
  set index [expr {$::width - 1 - $chain}]
  lmap line $lines {string index $line $index}
}

proc flip {bit} {
  string map {0 1 1 0} $bit
}

set lengths {}
foreach entry [split [string trim [read_text $dir/trace.txt]] "\n"] {
  set chain [lindex $entry 0]

  # flip-flops on the chains
  if {$chain eq "cover"} {
    lassign $entry - unique total flops
    verdict $level chains_cover [expr {$unique == $flops && $total == $flops}] \
      "$total of $flops scan flip-flops on the chains, $unique once"
    continue
  }

  # netlists of a late change against the base
  if {$chain eq "revision"} {
    lassign $entry - module netlist base_netlist added instances
    set copies [expr {$module eq $level ? "" : " in each of $instances instances"}]
    if {$added == 0} {
      verdict $level new/$module 0 "$netlist adds no flip-flop to $base_netlist"
    } else {
      figure $level new/$module "$netlist adds $added flip-flops to $base_netlist$copies"
    }
    continue
  }

  # Each new scan flip-flop holds the bit that scan_in applied as many
  # lines before as its place in the chain, and scan_out shows it as many
  # lines later as the flip-flops behind it.
  if {$chain eq "new"} {
    lassign $entry - path cell kind chain position parity index before after
    set name new/[register_name $path]
    switch $kind {
      synchroniser {
        verdict $level $name 1 "synchroniser stage ($cell), a plain flip-flop off the chains by design"
      }
      plain {
        verdict $level $name 0 "plain flip-flop ($cell) on no chain, and no synchroniser"
      }
      off {
        verdict $level $name 0 "scan flip-flop ($cell) on no chain"
      }
      chain {
        if {[llength $probes] != $cycles} {
          error "scan_shift: [llength $probes] of $cycles probe lines in $dir/sim.log"
        }
        lassign [dict get $lengths $chain] length inverted
        set applied [column $inputs $chain]
        set seen [column $outputs $chain]
        set held [lmap line $probes {string index $line $index}]
        set first [lsearch -regexp $held {[01]}]
        set wrong 0
        for {set line $position} {$line < $cycles} {incr line} {
          set bit [lindex $applied [expr {$line - $position + 1}]]
          if {$parity} {
            set bit [flip $bit]
          }
          if {[lindex $held $line] ne $bit} {
            incr wrong
          }
          set out_line [expr {$line + $length - $position}]
          if {$out_line < $cycles} {
            set bit [lindex $held $line]
            if {$parity != $inverted} {
              set bit [flip $bit]
            }
            if {[lindex $seen $out_line] ne $bit} {
              incr wrong
            }
          }
        }

        # one bit unlike both of its neighbours, followed to scan_out
        set marked 0
        for {set line 2} {$line + $length < $cycles} {incr line} {
          set bit [lindex $applied $line]
          if {$bit ne [lindex $applied $line-1] && $bit ne [lindex $applied $line+1]} {
            set marked $line
            break
          }
        }
        set place "chain $chain, $position of $length, between $before and $after"
        if {$first == $position && $wrong == 0 && $marked} {
          set text "$place; scan_in bit of line $marked, unlike its neighbours, at the flip-flop in line\
            [expr {$marked + $position - 1}] and at scan_out in line [expr {$marked + $length - 1}]"
          verdict $level $name 1 $text
        } else {
          verdict $level $name 0 "$place in the netlist, but its bit is first known at line $first, $wrong wrong bits"
        }
      }
    }
    continue
  }

  lassign $entry chain length inverted
  if {$length eq "broken"} {
    verdict $level chain/$chain 0 "trace: $inverted"
    continue
  }
  dict set lengths $chain [list $length $inverted]

  # whole chain
  set seen [column $outputs $chain]
  set applied [column $inputs $chain]
  set delay [lsearch -regexp $seen {[01]}]
  set polarity ""
  set wrong 0
  if {$delay > 0} {
    set polarity [expr {[lindex $seen $delay] ne [lindex $applied 1]}]
    for {set cycle $delay} {$cycle < $cycles} {incr cycle} {
      set expect [lindex $applied [expr {$cycle - $delay + 1}]]
      if {$polarity} {
        set expect [flip $expect]
      }
      if {[lindex $seen $cycle] ne $expect} {
        incr wrong
      }
    }
  }
  set said [expr {$inverted ? "inverted" : "not inverted"}]
  if {$delay <= 0 || $wrong} {
    set text "no clean pattern at scan_out (first known bit at line $delay, $wrong wrong bits); trace $length, $said"
  } else {
    set text "netlist $length flip-flops, $said; pattern out after $delay cycles, [expr {$polarity ? "inverted" : "not inverted"}]"
  }
  set ok [expr {$delay == $length && $wrong == 0 && $polarity == $inverted && $length >= 1 && $length <= $::level_chain_max}]
  verdict $level chain/$chain $ok $text
}
finish "scan_shift $level"
