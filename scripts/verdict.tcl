# Judged items and the verdict of an own check

# Before sourcing, set check_name (floorplan, flat_timing ...) and key_prefix,
# which with the item forms the key of a row in the pending list.
set results {}
set misses 0
set open 0
set pending_rows {}
if {[info exists ::env(CHECK_PENDING)] && [file exists $::env(CHECK_PENDING)]} {
  set handle [open $::env(CHECK_PENDING)]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [string trim $line] 0]
    if {[string match "${check_name}/*" $key]} {
      lappend pending_rows $key
    }
  }
  close $handle
}

# A check of revision B keeps its rows apart from revision A's.
if {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) ne ""} {
  regsub "^$check_name" $key_prefix "$check_name/$::env(CHECK_REVISION)" key_prefix
}

# Record one judged figure and print its line. A miss that the pending list
# names leaves the check open, and a row under an item that passes fails it.
proc judge {item figure target ok} {
  global key_prefix results misses open pending_rows
  set listed 0
  foreach row $pending_rows {
    if {[string match $row "$key_prefix/$item"]} {
      set listed 1
    }
  }
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok && $listed} {
    set verdict "pending"
    incr open
  } elseif {!$ok} {
    incr misses
  } elseif {$listed} {
    set verdict "FAIL (met, but still listed in pending)"
    incr misses
  }
  puts [format "  %-24s %-36s %-26s %s" $item $figure $target $verdict]
  lappend results [list $item $figure $target $verdict]
}

proc report_only {item figure} {
  puts [format "  %-24s %-36s %-26s %s" $item $figure "none" reported]
}

proc note {text} {
  global check_name
  puts "$check_name: $text"
}

proc stop {text} {
  global check_name
  puts "$check_name: ERROR: $text"
  puts "[string toupper $check_name] FAIL"
  exit 1
}

proc header {} {
  puts ""
  puts [format "  %-24s %-36s %-26s %s" item figure target verdict]
}

# Print the verdict and end the session, with exit 1 on an unlisted miss.
proc verdict {scope} {
  global check_name results misses open
  set name [string toupper $check_name]
  puts ""
  if {![llength $results]} {
    puts "$name FAIL: nothing was judged on $scope"
    exit 1
  } elseif {$misses} {
    puts "$name FAIL: $misses of [llength $results] items missed on $scope"
    exit 1
  } elseif {$open} {
    puts "$name OPEN: $open of [llength $results] items missed on $scope, each listed in pending"
  } else {
    puts "$name PASS: [llength $results] items on $scope"
  }
  exit 0
}
