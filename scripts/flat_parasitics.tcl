# ---------------------------------------------------------------------------
# flat_parasitics.tcl : partition parasitics joined across their edges
# ---------------------------------------------------------------------------

# Reader messages
set spef_messages {}
proc read_parasitics {args} {
  global spef_messages
  set result [with_output_to_variable text [list read_spef {*}$args]]
  foreach line [split [string trim "$text\n[expr {$result eq "1" ? "" : $result}]"] "\n"] {
    lappend spef_messages [string trim $line]
  }
}

# A read with -path adds a partition's port net to the network of the top
# net at its pin, and a read at the top replaces that network with the top's
# wire alone. Reading the top first would join them, but the reader then
# drops the partition's coupling caps at its port nodes. Each net that
# reaches a partition pin is therefore written whole into one more file,
# coupling caps grounded as the reader grounds them, and that file is read
# last. PARTS maps each partition instance to its SPEF.
proc read_joined_parasitics {joined top parts} {
  set pieces [lmap {instance spef} $parts {string cat $instance = $spef}]
  if {[catch {exec python3 scripts/join_spef.py $joined $top {*}$pieces} joiner]} {
    error "nets across partition edges not joined: $joiner"
  }
  dict for {instance spef} $parts {
    read_parasitics -path $instance $spef
  }
  read_parasitics $top
  read_parasitics $joined
  return $joiner
}

# Tie cells and unread outputs drive no wire. Any other driver without
# parasitics means a SPEF that did not match its netlist. A driver whose
# network misses some of its loads is listed apart, each load indented once
# more. Returns the loaded drivers without parasitics and the partial ones.
proc annotation {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set section ""
  set bare {}
  set partial {}
  foreach line [split $text "\n"] {
    if {[regexp {^Found (\d+) (partially )?unannotated} $line -> count part]} {
      set section [expr {$part ne "" ? "partial" : "none"}]
      set counts($section) $count
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section eq "partial"} {
      if {[regexp {^ \S} $line]} {
        lappend partial $name
      }
      continue
    }
    if {$section ne "none"} {
      error "unparsed annotation line '$line'"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "unparsed annotation line '$line'"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"]
    if {[llength $loads]} {
      lappend bare $name
    }
  }
  if {![info exists counts(partial)] || $counts(partial) != [llength $partial]} {
    error "partially annotated drivers not listed as counted"
  }
  list $bare $partial
}
