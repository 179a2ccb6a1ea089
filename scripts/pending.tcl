# ---------------------------------------------------------------------------
# pending.tcl : verdicts of the own checks against open misses
# ---------------------------------------------------------------------------

# Misses listed in signoff/pending under a key of the project's own (no
# colon), named LEVEL_ITEM, print as open and do not fail. A listed key
# whose item passes fails, so that the row is removed. PENDING_FILE reads
# another list.
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
  set pending_file $::env(PENDING_FILE)
}
set pending_keys {}
set failures 0
set opened 0
if {[file exists $pending_file]} {
  set in [open $pending_file]
  foreach line [split [read $in] "\n"] {
    set key [lindex [regexp -inline {^\S+} [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key] && [string first : $key] < 0} {
      dict set pending_keys $key 1
    }
  }
  close $in
}

proc verdict {level name ok text} {
  global failures opened pending_keys
  set key ${level}_[string map {/ _} $name]
  set open [dict exists $pending_keys $key]
  set label [format "%-10s %-30s" $level $name]
  if {$ok && !$open} {
    puts "PASS  $label $text"
  } elseif {$ok} {
    puts "FAIL  $label $text; listed as $key in signoff/pending, remove the row"
    incr failures
  } elseif {$open} {
    puts "OPEN  $label $text; listed as $key"
    incr opened
  } else {
    puts "FAIL  $label $text"
    incr failures
  }
}

# figures without a limit
proc figure {level name text} {
  puts [format "INFO  %-10s %-30s %s" $level $name $text]
}

proc finish {check} {
  global failures opened
  if {$failures} {
    puts "$check: FAILED ($failures)"
    exit 1
  }
  puts "$check: [expr {$opened ? "OPEN ($opened listed)" : "passed"}]"
  exit 0
}
