# ---------------------------------------------------------------------------
# flat_timing_crossing_unjoined.tcl : one net across a partition edge unjoined
# ---------------------------------------------------------------------------
# Bit 0 of the write-back bucket, from the lookup/replay partition to u_bank0,
# is read again from the top's own file, which holds the top's wire alone.
# Its driver in the partition then has no path to its load and the net lacks
# the partitions' wire, so the join must fail.

apply {{} {
  set net [get_full_name [sta::Net_highest_connected_net [get_nets {u_lookup/wb_bucket[0]}]]]
  set in [open $::spef(kc_slice)]
  set text [read $in]
  close $in
  if {![regexp -line "^(\\*\\d+) $net\$" $text -> key]} {
    error "no name map entry of $net in $::spef(kc_slice)"
  }

  # header and name map, then the one net
  set head [string range $text 0 [string first "\n*D_NET " $text]]
  set start [string first "\n*D_NET $key " $text]
  set block [string range $text $start+1 [string first "*END" $text $start]+3]
  set top_only [file rootname $::joined_file].top_only.spef
  set out [open $top_only w]
  puts $out "$head\n$block"
  close $out
  read_spef $top_only
}}
