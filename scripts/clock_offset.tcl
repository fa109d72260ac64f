# Control clock offset, flat

set check_name clock_offset
set key_prefix clock_offset/$::env(FLAT_CORNER)
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
source $script_dir/flat_load.tcl

# The AXI4-Lite budgets count from the mean arrival of ctl_clk at the top's
# registers, and every other budget from that of core_clk. Each register on
# a port path may lie 0.300 ns from the mean it counts from, so an AXI4-Lite
# port register stays within 0.300 ns of core_clk's mean only if the offset
# between the two means is at most 0.300 ns less the spread of those
# registers about their own mean. The partitions' registers are left out,
# as the top's own sign-off leaves them out of both means.
set port_limit 0.300

# Return the late and early arrival of a clock pin, midway between them.
proc midway {pin} {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    return ""
  }
  expr {($late + $early) / 2.0}
}

proc inside_partition {name} {
  global partitions
  foreach partition $partitions {
    if {[string match $partition/* $name]} {
      return 1
    }
  }
  return 0
}

# Return {pin arrival} of the top's registers on one clock, leaving out
# macros and registers whose output is itself a clock, such as the divider.
proc top_registers {clock} {
  set found [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[lmap reaching [get_property $pin clocks] {get_name $reaching}] ne [list $clock]} continue
    set cell [get_cells -of_objects $pin]
    if {[inside_partition [get_full_name $cell]] || [get_property $cell is_macro]} continue
    set divider 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set divider 1
      }
    }
    if {$divider} continue
    set arrival [midway $pin]
    if {$arrival ne ""} {
      dict set found [get_full_name $pin] $arrival
    }
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# clock means
note "timing func at $corner"
report_checks -path_delay max > /dev/null
set core_registers [top_registers core_clk]
set ctl_registers [top_registers ctl_clk]
if {![dict size $core_registers] || ![dict size $ctl_registers]} {
  stop "no register with an arrival: [dict size $core_registers] on core_clk, [dict size $ctl_registers] on ctl_clk"
}
set core_mean [mean [dict values $core_registers]]
set ctl_mean [mean [dict values $ctl_registers]]
set offset [expr {$ctl_mean - $core_mean}]
note [format "core_clk mean %.3f ns over %d registers, ctl_clk mean %.3f ns over %d" \
  $core_mean [dict size $core_registers] $ctl_mean [dict size $ctl_registers]]

# AXI4-Lite port registers
set port_pins {}
foreach port [get_ports axi_*] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  foreach end $ends {
    set cell [get_cells -quiet -of_objects $end]
    if {![llength $cell]} continue
    foreach pin [get_pins -quiet -of_objects $cell] {
      set name [get_full_name $pin]
      if {[dict exists $ctl_registers $name]} {
        lappend port_pins $name
      }
    }
  }
}
set port_pins [lsort -unique $port_pins]
if {![llength $port_pins]} {
  stop "no AXI4-Lite port register on ctl_clk"
}
set spread 0.0
foreach pin $port_pins {
  set spread [expr {max($spread, abs([dict get $ctl_registers $pin] - $ctl_mean))}]
}
note [format "%d AXI4-Lite port registers, %.3f ns at most from the ctl_clk mean" \
  [llength $port_pins] $spread]

header
set limit [expr {$port_limit - $spread}]
judge offset [format "%+.3f ns, ctl_clk less core_clk" $offset] \
  [format "%.3f ns or less either way" $limit] [expr {abs($offset) <= $limit}]
verdict "func at $corner"
