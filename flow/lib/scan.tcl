# ---------------------------------------------------------------------------
# scan.tcl : scan flip-flop swap and stitching by location
# ---------------------------------------------------------------------------

# Every plain flip-flop becomes its scan twin of the same size and flavour.
# The twin keeps the instance name, so registers still pair with the RTL.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [$block findNet $scan_enable]
  if {$enable eq "NULL"} {
    error "scan_swap: no net $scan_enable"
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size flavour]} {
      lappend flops [list $inst $size $flavour]
    }
  }

  foreach entry $flops {
    lassign $entry inst size flavour
    set twin [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
      error "scan_swap: no scan twin SDFHx${size}_ASAP7_75t_$flavour"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable
  }
  puts "scan_swap: [llength $flops] flip-flops swapped"
  return [llength $flops]
}

# The clock port that reaches a clock pin through buffers, inverters and gates.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set next ""
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Chains follow the placement: flip-flops of one clock are cut into bands by
# x, and each band is walked from south to north.
# domains: {clock_port chain_count ..}, chain ports numbered in that order.
proc scan_stitch {domains max_length} {
  set block [ord::get_db_block]

  # scan flip-flops by clock domain
  set by_domain {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $domains $source]} {
      error "scan_stitch: [$inst getName] is clocked from '$source', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend by_domain $source [list $inst $x $y]
  }

  set chain 0
  dict for {source count} $domains {
    if {![dict exists $by_domain $source]} {
      error "scan_stitch: no scan flip-flop on $source"
    }
    set flops [lsort -integer -index 1 [dict get $by_domain $source]]
    set total [llength $flops]
    set length [expr {($total + $count - 1) / $count}]
    if {$length > $max_length} {
      error "scan_stitch: $total flip-flops on $source need chains of $length, over $max_length"
    }
    for {set band 0} {$band < $count} {incr band} {
      set members [lrange $flops [expr {$band * $length}] [expr {($band + 1) * $length - 1}]]
      set members [lsort -integer -index 2 $members]
      stitch_chain $chain [lmap member $members {lindex $member 0}]
      incr chain
    }
  }
  remove_idle_ties
}

# One chain from scan_in[chain] through the members to scan_out[chain].
proc stitch_chain {chain members} {
  set block [ord::get_db_block]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set output [$block findBTerm "scan_out\[$chain\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    error "stitch_chain: no ports for chain $chain"
  }

  set previous [$input getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set out [$inst findITerm QN]
    set previous [$out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_net_[$inst getName]"]
      $out connect $previous
    }
  }

  # The output port is driven by a buffer of a tie cell in the netlist.
  set driver ""
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set buffer [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
    error "stitch_chain: scan_out\[$chain\] is not driven by a buffer"
  }
  set buffer_input [$buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous
  puts "stitch_chain: chain $chain holds [llength $members] flip-flops"
}

# tie cells left with no load after stitching
proc remove_idle_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal]} {
        set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        if {$loads == 0} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
