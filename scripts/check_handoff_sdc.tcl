# Hand-off constraints against the sign-off constraints

source [file dirname [info script]]/handoff_load.tcl
set sdc [need $::env(HANDOFF_OUT)]
set work $::env(HANDOFF_WORK)
set name [file rootname [file tail $sdc]]
set handle [open $sdc]
set text [read $handle]
close $handle

# A budget with its clock arrival taken out, and each stated arrival, must
# equal what it stands for within 1 ps.
set tolerance 0.001

# stated arrivals
# Read {clock {pin early late}} from the header. The files write each clock
# as '#   CLOCK early NS late NS at PIN' above the first command.
proc stated_arrivals {text} {
  set stated {}
  foreach line [split $text \n] {
    set line [string trimright $line]
    if {$line ne "" && ![string match #* $line]} {
      break
    }
    if {![string match "#   *" $line]} {
      continue
    }
    if {![regexp {^#   (\S+) early (\S+) late (\S+) at (\S+)$} $line -> clock early late pin]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
      stop "cannot parse the header line '$line'"
    }
    if {[dict exists $stated $clock]} {
      stop "the header states $clock twice"
    }
    dict set stated $clock [list $pin $early $late]
  }
  return $stated
}
set stated [stated_arrivals $text]

# The rising edge of a clock at a pin that it alone reaches, early and late.
proc rising_arrival {clock name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1 || [get_full_name $pin] ne $name} {
    stop "no pin $name"
  }
  set clocks [lmap object [get_property $pin clocks] {get_name $object}]
  if {$clocks ne [list $clock]} {
    stop "$name is reached by '[join $clocks]', not by $clock alone"
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no rising arrival of $clock at $name"
  }
  list $early $late
}

# sign-off constraints
# The first session reads the level's own constraints as sign-off does,
# with the helper picking each clock's reference register on this layout,
# and measures every stated arrival again at its pin. A generated clock's
# arrival counts from its source pin, as the header says.
if {$::env(HANDOFF_READ) eq "source"} {
  set source_sdc [need $::env(HANDOFF_SDC)]
  puts "check handoff sdc: $name against $source_sdc as sign-off reads it"
  constrain $source_sdc
  write_facts $work/$name.source.facts

  set handle [open $work/$name.source.facts a]
  dict for {clock arrival} $stated {
    set pin [lindex $arrival 0]
    set object [get_clocks -quiet $clock]
    if {[llength $object] != 1} {
      stop "the header states $clock, which the constraints do not create"
    }
    lassign [rising_arrival $clock $pin] early late
    if {[get_property $object is_generated]} {
      set sources [get_property $object sources]
      if {[llength $sources] != 1} {
        stop "$clock has [llength $sources] source pins"
      }
      lassign [rising_arrival $clock [get_full_name $sources]] source_early source_late
      set early [expr {$early - $source_early}]
      set late [expr {$late - $source_late}]
    }
    puts $handle [join [list arrival $clock $pin [format %.6f $early] [format %.6f $late]] \t]
  }
  close $handle
  puts "check handoff sdc: measured [dict size $stated] stated arrivals"
  exit 0
}
puts "check handoff sdc: $sdc"

# plain SDC
# Chip integration reads the file with its own timer, so every statement
# must be a plain SDC command with named objects and numbers.
source [file dirname [info script]]/handoff_sdc_plain.tcl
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
set errors [expr {[llength $faults] + ($commit eq "")}]

# Refuse every file that the constraints source, because chip integration
# gets the constraints alone. The file must propagate its clocks itself.
rename source handoff_source
proc source {args} {
  error "sources [lindex $args end]"
}
set failed [catch {captured constrain $sdc 0} output]
rename source {}
rename handoff_source source
if {$failed} {
  stop "$name does not read: $output"
}
foreach line [split $output \n] {
  if {[regexp {^(Warning|Error)} $line]} {
    stop "$name reads with: $line"
  }
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[llength [info commands $command]]} {
    stop "$name defines $command"
  }
}
write_facts $work/$name.file.facts

# written statements
# The timer writes what it holds of each side back as SDC, one object to a
# statement where it keeps them by object. A safe interpreter then runs that
# text with every SDC command recording its words, an object list as sorted
# names and a number with six decimals. Any other command fails the check.
namespace eval ::written {
  variable objects {}
  variable statements {}
}

proc ::written::query {kind args} {
  variable objects
  set handle "@[dict size $objects]"
  dict set objects $handle [lmap object [lindex $args end] {string cat $kind: $object}]
  return $handle
}

proc ::written::word {word} {
  variable objects
  if {[string is double -strict $word]} {
    return [format %.6f $word]
  }
  set names {}
  foreach element $word {
    if {![dict exists $objects $element]} {
      return $word
    }
    lappend names {*}[dict get $objects $element]
  }
  if {![llength $names]} {
    return $word
  }
  lsort -unique $names
}

proc ::written::record {command args} {
  variable statements
  lappend statements [list $command {*}[lmap word $args {word $word}]]
  return ""
}

proc ::written::design {args} {
  if {[llength $args]} {
    return [record current_design {*}$args]
  }
  query design design
}

proc written_statements {file} {
  set handle [open [need $file]]
  set text [read $handle]
  close $handle
  foreach section {{Timing Constraints} Environment {Design Rules}} {
    if {[string first "\n# $section\n" $text] < 0} {
      stop "$file has no section $section"
    }
  }

  set parser [interp create -safe]
  foreach command [$parser eval {info commands}] {
    if {$command ne "list"} {
      interp hide $parser $command
    }
  }
  foreach {query kind} {get_ports port get_pins pin get_clocks clock get_cells cell get_nets net
                        get_lib_cells lib_cell} {
    interp alias $parser $query {} ::written::query $kind
  }
  interp alias $parser current_design {} ::written::design
  foreach command [dict keys $::plain_commands] {
    interp alias $parser $command {} ::written::record $command
  }

  set ::written::objects {}
  set ::written::statements {}
  set command ""
  set number 0
  foreach line [split $text \n] {
    incr number
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[catch {$parser invokehidden eval $command} message]} {
      stop "cannot parse $file line $number ($message): [string trim $command]"
    }
    set command ""
  }
  interp delete $parser
  if {[string trim $command] ne ""} {
    stop "$file ends inside a statement"
  }
  return $::written::statements
}

# Split statements into {port delays} and {other statements with counts}.
# A delay is keyed by direction, port, clock, flags, edge and side, and holds
# its value and reference pin, each edge and side of one statement apart.
proc split_delays {statements} {
  set delays {}
  set others {}
  foreach statement $statements {
    set command [lindex $statement 0]
    if {$command ni {set_input_delay set_output_delay}} {
      dict incr others $statement
      continue
    }
    set direction [string range $command 4 end-6]
    set words [lrange $statement 1 end]
    set value ""
    set clock ""
    set reference ""
    set flags {}
    set edges {}
    set sides {}
    set ports {}
    for {set index 0} {$index < [llength $words]} {incr index} {
      set word [lindex $words $index]
      switch -- $word {
        -clock { set clock [lindex $words [incr index]] }
        -reference_pin { set reference [lindex $words [incr index]] }
        -rise - -fall { lappend edges [string range $word 1 end] }
        -max - -min { lappend sides [string range $word 1 end] }
        -add_delay {}
        default {
          if {[string is double -strict $word] && $value eq ""} {
            set value $word
          } elseif {[string is double -strict $word]} {
            stop "cannot parse the delay '$statement'"
          } elseif {[string index $word 0] eq "-"} {
            lappend flags $word
          } else {
            set ports $word
          }
        }
      }
    }
    if {$value eq "" || [llength $clock] != 1 || [llength $reference] > 1 || ![llength $ports]} {
      stop "cannot parse the delay '$statement'"
    }
    set clock [regsub {^clock:} [lindex $clock 0] ""]
    set reference [regsub {^pin:} [lindex $reference 0] ""]
    foreach port $ports {
      foreach edge [expr {[llength $edges] ? $edges : {rise fall}}] {
        foreach side [expr {[llength $sides] ? $sides : {max min}}] {
          set key [list $direction [regsub {^\w+:} $port ""] $clock $flags $edge $side]
          if {[dict exists $delays $key]} {
            stop "two delays for [join $key]"
          }
          dict set delays $key [list $value $reference]
        }
      }
    }
  }
  list $delays $others
}

lassign [split_delays [written_statements $work/$name.source.written.sdc]] source_delays source_others
lassign [split_delays [written_statements $work/$name.file.written.sdc]] file_delays file_others

# statements
# Every statement but the port delays must stand on both sides, with the
# same values and objects, as often on one side as on the other. Clocks
# propagated by the file match those that sign-off propagates.
set statement_errors 0
foreach statement [lsort -unique [concat [dict keys $source_others] [dict keys $file_others]]] {
  set before [expr {[dict exists $source_others $statement] ? [dict get $source_others $statement] : 0}]
  set after [expr {[dict exists $file_others $statement] ? [dict get $file_others $statement] : 0}]
  if {$before > $after} {
    puts "missing: [join $statement] ([expr {$before - $after}] of $before)"
    incr statement_errors
  } elseif {$after > $before} {
    puts "added: [join $statement] ([expr {$after - $before}] over $before)"
    incr statement_errors
  }
}
puts "statements: [tcl::mathop::+ {*}[dict values $source_others]] in the sign-off constraints,\
  [tcl::mathop::+ {*}[dict values $file_others]] in the file, $statement_errors differ"

# reference registers
# Each clock's budgets count from one register in the sign-off constraints,
# and the header must state that register with its arrival.
set references {}
dict for {key delay} $source_delays {
  lassign $delay value reference
  if {$reference ne ""} {
    dict set references [lindex $key 2] $reference 1
  }
}
set arrival_errors 0
foreach clock [lsort -unique [concat [dict keys $references] [dict keys $stated]]] {
  if {![dict exists $stated $clock]} {
    puts "missing: stated arrival of $clock"
    incr arrival_errors
  } elseif {![dict exists $references $clock]} {
    puts "added: stated arrival of $clock, which no budget counts from"
    incr arrival_errors
  } elseif {[dict keys [dict get $references $clock]] ne [list [lindex [dict get $stated $clock] 0]]} {
    puts "reference: $clock counts from [join [dict keys [dict get $references $clock]]] in the\
      sign-off constraints and from [lindex [dict get $stated $clock] 0] in the file"
    incr arrival_errors
  }
}

# Read a facts file into {worst {check kind} slack} and {arrival clock {pin
# early late}}. Its delay lines are left out, since the written constraints
# give every delay with its value.
proc facts {file} {
  set handle [open [need $file]]
  set worst {}
  set arrivals {}
  foreach line [split [string trim [read $handle]] \n] {
    set fields [split $line \t]
    switch [lindex $fields 0] {
      worst { dict set worst [lrange $fields 1 2] [lindex $fields 3] }
      arrival { dict set arrivals [lindex $fields 1] [lrange $fields 2 4] }
      delay {}
      default { stop "unreadable line in $file: $line" }
    }
  }
  close $handle
  foreach key {{setup all} {hold all}} {
    if {![dict exists $worst $key]} {
      stop "$file has no worst slack $key"
    }
  }
  list $worst $arrivals
}
lassign [facts $work/$name.source.facts] source_worst measured
lassign [facts $work/$name.file.facts] file_worst

# arrivals
# Each stated arrival must equal the one measured again on the layout.
dict for {clock arrival} $stated {
  lassign $arrival pin early late
  if {![dict exists $measured $clock] || [lindex [dict get $measured $clock] 0] ne $pin} {
    puts "missing: measured arrival of $clock at $pin"
    incr arrival_errors
    continue
  }
  lassign [dict get $measured $clock] pin measured_early measured_late
  set verdict ok
  if {abs($early - $measured_early) > $tolerance || abs($late - $measured_late) > $tolerance} {
    set verdict differs
    incr arrival_errors
  }
  puts [format "arrival %-9s stated %s %s measured %.4f %.4f at %s %s" $clock $early $late \
    $measured_early $measured_late $pin $verdict]
}

# port budgets
# An input's delay less the reference register's stated arrival, or an
# output's delay plus it, must give the budget of the sign-off constraints:
# the late arrival for the max side and the early one for the min side.
set delay_errors 0
set budget_errors 0
set largest 0
foreach key [lsort -unique [concat [dict keys $source_delays] [dict keys $file_delays]]] {
  if {![dict exists $file_delays $key]} {
    puts "missing: delay [join $key]"
    incr delay_errors
    continue
  }
  if {![dict exists $source_delays $key]} {
    puts "added: delay [join $key]"
    incr delay_errors
    continue
  }
  lassign $key direction port clock flags edge side
  lassign [dict get $source_delays $key] budget reference
  lassign [dict get $file_delays $key] value file_reference
  if {$file_reference ne ""} {
    puts "added: reference pin $file_reference of delay [join $key]"
    incr delay_errors
    continue
  }
  set arrival 0
  if {$reference ne ""} {
    if {![dict exists $stated $clock]} {
      incr delay_errors
      continue
    }
    lassign [dict get $stated $clock] pin early late
    set arrival [expr {$side eq "max" ? $late : $early}]
  }
  set resolved [expr {$direction eq "input" ? $value - $arrival : $value + $arrival}]
  set difference [expr {abs($resolved - $budget)}]
  set largest [expr {max($largest, $difference)}]
  if {$difference > $tolerance} {
    incr delay_errors
    if {[incr budget_errors] <= 10} {
      puts [format "budget: %s %s %s %s %s, %.4f with the arrival %.4f taken out is %.4f against %.4f" \
        $direction $port $clock $edge $side $value $arrival $resolved $budget]
    }
  }
}
if {$budget_errors > 10} {
  puts "budget: [expr {$budget_errors - 10}] more delays off their budget, not listed"
}
puts [format "delays: %d in the sign-off constraints, %d in the file, %d differ, largest budget difference %.3f ps" \
  [dict size $source_delays] [dict size $file_delays] $delay_errors [expr {$largest * 1000}]]

# slack
# Cross-check the worst slack of all paths, of the paths from the inputs and
# of the paths to the outputs, clock by clock, against the sign-off
# constraints in this timer within 1 ps. A faithful file differs only by its
# delays' rounding to 0.1 ps, which moves a path's slack by 0.05 ps at most,
# and a wrong budget is already found above. The cross-check catches delays
# whose arithmetic holds but which the timer applies otherwise than the
# arrivals assume, such as the early arrival on the max side, and those
# move slack by the gap between early and late arrival, over 60 ps even at
# the fast corner.
set slack_tolerance 0.001
set slack_errors 0
foreach key [lsort -unique [concat [dict keys $source_worst] [dict keys $file_worst]]] {
  if {![dict exists $source_worst $key] || ![dict exists $file_worst $key]} {
    puts "missing: worst slack $key on one side"
    incr slack_errors
    continue
  }
  set before [dict get $source_worst $key]
  set after [dict get $file_worst $key]
  set verdict ok
  if {$before eq "none" || $after eq "none"} {
    if {$before ne $after} {
      set verdict differs
      incr slack_errors
    }
    set difference -
  } else {
    set difference [format %.3f [expr {($after - $before) * 1000}]]
    if {abs($after - $before) > $slack_tolerance} {
      set verdict differs
      incr slack_errors
    }
  }
  puts [format "slack %-5s %-14s sign-off %10s file %10s difference %8s ps %s" {*}$key $before $after \
    $difference $verdict]
}

set errors [expr {$errors + $statement_errors + $arrival_errors + $delay_errors + $slack_errors}]
if {$errors} {
  puts "HANDOFF_SDC FAIL: $name, [llength $faults] statements not plain, [expr {$commit eq ""}] headers\
    without a commit, $statement_errors other statements, $arrival_errors arrivals, $delay_errors port\
    delays and $slack_errors slacks differ"
  exit 1
}
puts "HANDOFF_SDC PASS: $name"
