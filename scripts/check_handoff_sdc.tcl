# Hand-off constraints read without the sign-off helper

source [file dirname [info script]]/handoff_load.tcl
set sdc [need $::env(HANDOFF_OUT)]
set work $::env(HANDOFF_WORK)
set name [file rootname [file tail $sdc]]
set tolerance $::env(HANDOFF_TOLERANCE)
puts "check handoff sdc: $sdc"

# plain SDC
# Chip integration reads the file with its own timer, so every statement
# must be a plain SDC command with named objects and numbers.
source [file dirname [info script]]/handoff_sdc_plain.tcl
set handle [open $sdc]
set text [read $handle]
close $handle
set faults [plain_faults $text]
foreach fault $faults {
  lassign $fault number reason statement
  puts "not plain: line $number, $reason: $statement"
}
puts "plain: [llength $faults] statements that are not plain SDC"

# header
# The comments above the first command must name the commit that the file
# was written from.
set commit ""
foreach line [split $text \n] {
  if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
    break
  }
  regexp {\mcommit ([0-9a-f]{7,40})\)} $line -> commit
}
if {$commit eq ""} {
  puts "missing: commit id in the header"
} else {
  puts "header: commit $commit"
}
set headers_failed [expr {$commit eq ""}]

# Refuse every file that the constraints source, because chip integration
# gets the constraints alone.
rename source handoff_source
proc source {args} {
  error "sources [lindex $args end]"
}

# read
set failed [catch {captured constrain $sdc} text]
rename source {}
rename handoff_source source
if {$failed} {
  stop "$name does not read: $text"
}
foreach line [split $text \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    stop "$name reads with: $line"
  }
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[llength [info commands $command]]} {
    stop "$name defines $command"
  }
}
write_facts $work/$name.resolved.facts

# Read one facts file into {worst {check kind} slack} and {delays line}.
proc facts {file} {
  set handle [open $file]
  set worst {}
  set delays {}
  foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      worst { dict set worst [lrange $fields 1 2] [lindex $fields 3] }
      delay { lappend delays $line }
      default { stop "unreadable line in $file: $line" }
    }
  }
  close $handle
  list $worst $delays
}
lassign [facts [need $work/$name.helper.facts]] helper_worst helper_delays
lassign [facts $work/$name.resolved.facts] resolved_worst resolved_delays

# ports
# Every port keeps the clocks and sides of its delays.
set errors [expr {[llength $faults] + $headers_failed}]
foreach line $helper_delays {
  if {$line ni $resolved_delays} {
    puts "missing: [join [lrange [split $line \t] 1 end] { }]"
    incr errors
  }
}
foreach line $resolved_delays {
  if {$line ni $helper_delays} {
    puts "added: [join [lrange [split $line \t] 1 end] { }]"
    incr errors
  }
}
puts "ports: [llength $resolved_delays] port delays against [llength $helper_delays] with the helper"

# slack
# Compare worst slack of all paths, of paths from inputs and of paths to
# outputs, with the helper and without.
foreach key [dict keys $helper_worst] {
  set before [dict get $helper_worst $key]
  if {![dict exists $resolved_worst $key]} {
    puts "missing: worst slack $key"
    incr errors
    continue
  }
  set after [dict get $resolved_worst $key]
  set verdict ok
  if {$before eq "none" || $after eq "none"} {
    if {$before ne $after} {
      set verdict differs
      incr errors
    }
    set difference -
  } else {
    set difference [format %.4f [expr {$after - $before}]]
    if {abs($difference) > $tolerance} {
      set verdict differs
      incr errors
    }
  }
  puts [format "slack %-5s %-14s helper %10s resolved %10s difference %7s %s" {*}$key $before $after $difference $verdict]
}

if {$errors} {
  puts "HANDOFF_SDC FAIL: $name, [llength $faults] statements not plain, $headers_failed header\
    without a commit and [expr {$errors - [llength $faults] - $headers_failed}] differences"
  exit 1
}
puts "HANDOFF_SDC PASS: $name"
