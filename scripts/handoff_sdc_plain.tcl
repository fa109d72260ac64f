# Plain SDC commands

# SDC's own constraint commands and their options
# A hand-off file holds only these. Objects are named by get_ports,
# get_pins, get_clocks, get_cells or get_nets of literal names.
# -reference_pin is left out because every budget is resolved to a number.
set plain_paths {-from -to -through -rise_from -rise_to -rise_through -fall_from -fall_to
  -fall_through}
set plain_commands [dict create \
  create_clock {-name -period -waveform -add -comment} \
  create_generated_clock {-name -source -edges -divide_by -multiply_by -duty_cycle -invert
    -edge_shift -add -master_clock -combinational -comment} \
  set_clock_groups {-name -logically_exclusive -physically_exclusive -asynchronous -allow_paths
    -group -comment} \
  set_clock_latency {-rise -fall -min -max -source -early -late -clock} \
  set_clock_uncertainty {-from -rise_from -fall_from -to -rise_to -fall_to -rise -fall -setup
    -hold} \
  set_clock_transition {-rise -fall -min -max} \
  set_propagated_clock {} \
  set_input_delay {-clock -clock_fall -level_sensitive -rise -fall -max -min -add_delay
    -network_latency_included -source_latency_included} \
  set_output_delay {-clock -clock_fall -level_sensitive -rise -fall -max -min -add_delay
    -network_latency_included -source_latency_included} \
  set_input_transition {-rise -fall -min -max -clock -clock_fall} \
  set_driving_cell {-lib_cell -library -rise -fall -min -max -pin -from_pin -divide_by
    -multiply_by -dont_scale -no_design_rule -input_transition_rise -input_transition_fall
    -clock -clock_fall} \
  set_load {-min -max -subtract_pin_load -pin_load -wire_load} \
  set_case_analysis {} \
  set_disable_timing {-from -to} \
  set_false_path [list -setup -hold -rise -fall -comment {*}$plain_paths] \
  set_max_delay [list -rise -fall -ignore_clock_latency -comment {*}$plain_paths] \
  set_min_delay [list -rise -fall -ignore_clock_latency -comment {*}$plain_paths] \
  set_multicycle_path [list -setup -hold -rise -fall -start -end -comment {*}$plain_paths] \
  set_timing_derate {-cell_delay -cell_check -net_delay -data -clock -early -late -rise -fall
    -static -dynamic -increment} \
  set_max_transition {-clock_path -data_path -rise -fall} \
  set_max_capacitance {} \
  set_max_fanout {} \
  group_path [list -name -default -weight {*}$plain_paths]]

# Options whose value is a plain name. Every other object is named by a
# query.
set plain_named_options {-name -clock -lib_cell -library -pin -from_pin -master_clock}

# Say what is not plain SDC in a statement, or nothing. A statement is a
# command of the table above whose words are options, numbers, simple names,
# brace lists of numbers and object queries of literal names without
# wildcards. Variables, command results, control flow and helper procs fail.
proc plain_fault {statement} {
  set statement [string trim $statement]
  if {$statement eq "" || [string index $statement 0] eq "#"} {
    return ""
  }
  regexp {^(\S+)} $statement -> command
  if {![dict exists $::plain_commands $command]} {
    return "$command is not an SDC constraint"
  }
  set query {\[get_(?:ports|pins|clocks|cells|nets) (?:[A-Za-z0-9_./]+|\{[^{}\\*?]+\})\]}
  set word [join [list $query {\{[-+0-9.eE ]*\}} {[^\s\[\]{}$;\\"]+}] |]
  if {![regexp "^(?:$word)(?:\\s+(?:$word))*\$" $statement]} {
    set rest [regsub -all $query $statement ""]
    if {[string first {$} $rest] >= 0} {
      return "it reads a variable"
    } elseif {[regexp {\[\s*(get_\w+)} $rest -> called]} {
      return "it finds objects with $called by pattern or option"
    } elseif {[regexp {\[\s*([^\s\]]+)} $rest -> called]} {
      return "it calls $called"
    }
    return "it holds words that are not plain"
  }
  set words [regexp -all -inline $word $statement]
  set option ""
  foreach word [lrange $words 1 end] {
    set value [expr {[string is double -strict $word] || [string match {\[get_*} $word]
                     || [string match "\{*" $word]}]
    if {!$value && [string index $word 0] eq "-"} {
      if {$word ni [dict get $::plain_commands $command]} {
        return "$command takes no option $word in a hand-off file"
      }
    } elseif {!$value && ($option ni $::plain_named_options
                          || ![regexp {^[A-Za-z_][A-Za-z0-9_]*$} $word]
                          || [regexp {^_[0-9a-f]+_p_} $word])} {
      return "$word is neither a number nor an object query"
    }
    set option $word
  }
  return ""
}

# List {line fault statement} for each statement of a file's text that is not
# plain SDC, joining lines that end in a backslash.
proc plain_faults {text} {
  set faults {}
  set statement ""
  set number 0
  foreach line [split $text \n] {
    incr number
    if {$statement eq ""} {
      set first $number
    }
    if {[string index $line end] eq "\\"} {
      append statement [string range $line 0 end-1] " "
      continue
    }
    append statement $line
    set fault [plain_fault $statement]
    if {$fault ne ""} {
      lappend faults [list $first $fault [string trim $statement]]
    }
    set statement ""
  }
  if {$statement ne ""} {
    lappend faults [list $first "the file ends inside a statement" [string trim $statement]]
  }
  return $faults
}
