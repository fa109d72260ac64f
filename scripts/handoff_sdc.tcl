# Hand-off constraints with resolved clock arrivals

source [file dirname [info script]]/handoff_load.tcl
set sdc [need $::env(HANDOFF_SDC)]
set output $::env(HANDOFF_OUT)
set work $::env(HANDOFF_WORK)
file mkdir [file dirname $output] $work
set name [file rootname [file tail $output]]

# Read the sign-off constraints, whose helper picks each clock's reference
# register from this layout's tree.
puts "handoff sdc: $top $mode at $corner from $layout"
constrain $sdc
write_facts $work/$name.helper.facts

# reference registers
# The helper leaves each budget as a delay from one register's clock pin.
# Take that pin for every clock from the constraints as the timer holds them.
set references {}
set handle [open $work/$name.helper.written.sdc]
foreach line [split [read $handle] \n] {
  if {[regexp {^set_(input|output)_delay .* -clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} \
         $line -> direction clock pin]} {
    dict set references $clock $pin 1
  }
}
close $handle

# arrivals
# A clock's early and late arrival at a pin, at this corner and with the
# derates of the constraints.
proc arrival {clock name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    stop "no pin $name"
  }
  set text [captured report_arrival -digits 6 $pin]
  if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] \
        || ![string is double -strict $early] || ![string is double -strict $late]} {
    stop "no rising arrival of $clock at $name: $text"
  }
  list $early $late
}

# A generated clock's delays count from its source pin, where the timer
# already adds the latency up to that pin, so only the rest of the tree goes
# into the numbers.
set arrivals {}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    stop "$clock counts its budgets from [dict size $pins] registers: [dict keys $pins]"
  }
  set pin [lindex [dict keys $pins] 0]
  lassign [arrival $clock $pin] early late
  set source_early 0
  set source_late 0
  set object [get_clocks $clock]
  if {[get_property $object is_generated]} {
    set source [get_full_name [lindex [get_property $object sources] 0]]
    lassign [arrival $clock $source] source_early source_late
  }
  dict set arrivals $clock [list $pin [format %.4f [expr {$early - $source_early}]] \
    [format %.4f [expr {$late - $source_late}]]]
  puts "handoff sdc: $clock at $pin, early $early ns, late $late ns, from its source $source_early and $source_late ns"
}

# Give each delay its number. Data on either side, inputs and outputs alike,
# are timed against the reference register's late arrival for setup and its
# early arrival for hold.
proc resolved {direction side budget arrival} {
  lassign $arrival pin early late
  switch $direction,$side {
    input,max { set value [expr {$budget + $late}] }
    input,min { set value [expr {$budget + $early}] }
    output,max { set value [expr {$budget - $late}] }
    output,min { set value [expr {$budget - $early}] }
  }
  format %.4f $value
}

# plain commands
# Run the sign-off constraints again, one command at a time, in a namespace
# where every SDC command writes itself out with its objects named and its
# budget resolved. The helper, variables and control flow write nothing.
source [file dirname [info script]]/handoff_sdc_plain.tcl
namespace eval ::plain {
  variable statements {}
}

# Name a list of timer objects by one query of literal names, as a list of
# pieces that a long line may be broken between.
proc ::plain::named {objects} {
  set queries {Port get_ports Pin get_pins Clock get_clocks Instance get_cells Net get_nets}
  set kinds {}
  set names {}
  foreach object $objects {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> kind] || ![dict exists $queries $kind]} {
      return {}
    }
    dict set kinds $kind 1
    if {$kind eq "Clock"} {
      set name [get_name $object]
    } else {
      set name [get_full_name $object]
    }
    if {[regexp {[\s{}\\*?]} $name]} {
      stop "cannot name $name in SDC"
    }
    lappend names $name
  }
  if {[dict size $kinds] != 1} {
    stop "one argument holds [join [dict keys $kinds] { and }] objects"
  }
  set query [dict get $queries $kind]
  set names [lsort -dictionary -unique $names]
  if {[llength $names] == 1 && [regexp {^[A-Za-z0-9_./]+$} $names]} {
    return [list "\[$query $names\]"]
  }
  set pieces [lrange $names 0 end-1]
  lappend pieces "[lindex $names end]\}\]"
  lset pieces 0 "\[$query \{[lindex $pieces 0]"
  return $pieces
}

# Give a delay that counts from a reference register its number from the
# clock's edge at the port.
proc ::plain::resolve {command arguments at} {
  set directions {set_input_delay input set_output_delay output}
  set clock [lindex $arguments [lsearch -exact $arguments -clock]+1]
  set pin [lindex $arguments $at+1]
  set sides {}
  foreach side {max min} {
    if {"-$side" in $arguments} {
      lappend sides $side
    }
  }
  set budget_at [lsearch -regexp $arguments {^-?[0-9.]+$}]
  if {![dict exists $directions $command] || [llength $sides] != 1 || $budget_at < 0
      || ![dict exists $::arrivals $clock] || [lindex [dict get $::arrivals $clock] 0] ne $pin} {
    stop "cannot resolve $command [join $arguments]"
  }
  set value [resolved [dict get $directions $command] $sides [lindex $arguments $budget_at] \
    [dict get $::arrivals $clock]]
  lreplace [lreplace $arguments $budget_at $budget_at $value] $at $at+1
}

# Write one SDC command with its arguments as plain words.
proc ::plain::record {command args} {
  set at [lsearch -exact $args -reference_pin]
  if {$at >= 0} {
    set args [::plain::resolve $command $args $at]
  }
  set pieces [list $command]
  foreach argument $args {
    if {$argument eq ""} {
      stop "an object list of $command matches nothing"
    }
    set named [::plain::named $argument]
    if {[llength $named]} {
      lappend pieces {*}$named
    } elseif {[string is double -strict $argument] || [regexp {^-?[A-Za-z_][A-Za-z0-9_]*$} $argument]} {
      lappend pieces $argument
    } elseif {[regexp {^[-+0-9.eE ]+$} $argument]} {
      lappend pieces "\{$argument\}"
    } else {
      stop "cannot write an argument of $command plainly: $argument"
    }
  }

  # Break long lines between words and between names.
  set lines {}
  set line [lindex $pieces 0]
  foreach piece [lrange $pieces 1 end] {
    if {[string length $line] + [string length $piece] > 96} {
      lappend lines "$line \\"
      set line "  $piece"
    } else {
      append line " $piece"
    }
  }
  lappend lines $line
  lappend ::plain::statements [join $lines \n]
}

proc ::plain::refuse {command args} {
  stop "$command is not plain SDC, and the hand-off file cannot hold it"
}

# The helper's one call gives the clock and its reference register, which
# record then resolves.
proc ::plain::at_mean_arrival {clock} {
  if {![dict exists $::arrivals $clock]} {
    stop "$clock has no reference register in the constraints as read"
  }
  list -clock $clock -reference_pin [lindex [dict get $::arrivals $clock] 0]
}

proc ::plain::source {file} {
  if {[file tail $file] ne "sdc.tcl"} {
    stop "the constraints source $file, which the hand-off file cannot follow"
  }
}

# Send SDC's commands to record and refuse every other command that sets,
# removes or resets a constraint.
foreach command [concat [info commands ::set_*] [info commands ::create_*] [info commands ::unset_*] \
                   [info commands ::remove_*] [info commands ::reset_*] ::group_path ::read_sdc \
                   ::mean_clock_arrival] {
  set command [namespace tail $command]
  if {[dict exists $plain_commands $command]} {
    interp alias {} ::plain::$command {} ::plain::record $command
  } else {
    interp alias {} ::plain::$command {} ::plain::refuse $command
  }
}

# Run the items of the source in one frame, so that its variables stay
# apart from these, and keep what each command wrote.
proc ::plain::replay {plain_items} {
  set plain_result {}
  foreach plain_item $plain_items {
    lassign $plain_item plain_kind plain_text
    set ::plain::statements {}
    if {$plain_kind eq "command"} {
      regexp {^\s*(\S+)} $plain_text -> plain_name
      if {![dict exists $::plain_commands $plain_name] && $plain_name ni {set if foreach source}} {
        stop "cannot write plainly: [string trim $plain_text]"
      }
      if {[catch {eval $plain_text} plain_message]} {
        stop "[string trim $plain_text]: $plain_message"
      }
    }
    lappend plain_result [list $plain_kind $plain_text $::plain::statements]
  }
  return $plain_result
}

# Split the source into comments, blank lines and whole commands.
set handle [open $sdc]
set items {}
set command ""
foreach line [split [string trimright [read $handle]] \n] {
  if {$command eq "" && [string trim $line] eq ""} {
    lappend items {blank {}}
  } elseif {$command eq "" && [regexp {^\s*#} $line]} {
    lappend items [list comment $line]
  } else {
    append command $line \n
    if {[info complete $command]} {
      lappend items [list command $command]
      set command ""
    }
  }
}
close $handle
if {$command ne "" || [lindex $items 0 0] ne "comment"} {
  stop "$sdc has no title or ends inside a command"
}
set title [lindex $items 0 1]

# Keep each paragraph of the source with what its commands wrote, and leave
# out a paragraph whose commands all wrote nothing.
set body {}
set paragraph {}
set commands 0
set statements 0
foreach item [concat [::plain::replay [lrange $items 1 end]] {{blank {} {}}}] {
  lassign $item kind text written
  switch $kind {
    comment {
      lappend paragraph $text
    }
    command {
      incr commands
      incr statements [llength $written]
      lappend paragraph {*}$written
    }
    blank {
      if {[llength $paragraph] && (!$commands || $statements)} {
        lappend body {*}$paragraph ""
      }
      set paragraph {}
      set commands 0
      set statements 0
    }
  }
}

# clock tree
set ::plain::statements {}
::plain::record set_propagated_clock [all_clocks]
lappend body "# clock tree" "# Time every clock through the block's own tree, from which the budgets" \
  "# above were taken." {*}$::plain::statements

# header
# Name the sign-off run as the repository does, wherever the build lies, and
# the commit that make gives.
set commit [expr {[info exists ::env(HANDOFF_COMMIT)] ? $::env(HANDOFF_COMMIT) : ""}]
if {![regexp {^[0-9a-f]{7,40}$} $commit]} {
  stop "HANDOFF_COMMIT '$commit' is not a commit id"
}
set header [list "$title, $corner corner" "" \
  "# Generated by scripts/handoff_sdc.tcl from $sdc on the final layout of" \
  "# $top ($::env(HANDOFF_REVISION), sign-off run $::env(HANDOFF_RUN)," "# commit $commit)." \
  "# Every object is named and every number resolved, so the file holds plain" \
  "# SDC commands only. The port budgets count from these clock arrivals at the" \
  "# $corner corner, in ns, at the register nearest each clock's mean arrival." \
  "# A generated clock's arrival counts from its source pin."]
dict for {clock arrival} $arrivals {
  lassign $arrival pin early late
  lappend header "#   $clock early $early late $late at $pin"
}
set text [join [concat $header {""} $body] \n]

# Write nothing that the check would refuse.
foreach fault [plain_faults $text] {
  lassign $fault number reason statement
  puts "not plain: line $number, $reason: $statement"
}
if {[llength [plain_faults $text]]} {
  stop "$output would hold commands that are not plain SDC"
}
set handle [open $output w]
puts $handle $text
close $handle
puts "handoff sdc: wrote $output"
