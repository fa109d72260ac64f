# Insertion delay and port register skew, flat

set check_name clock_latency
set key_prefix clock_latency
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
source $script_dir/flat_load.tcl

# The insertion delay is judged without the derates, which model variation
# between paths and not the tree itself, and the derated figure is printed
# beside it. The port register bar is the sign-off bar for registers on port
# paths at this period: 300 ps about their mean.
set latency_limit 3.0
set skew_limit 0.300
set top_skipped {core_clk wake_clk core_rst_n ctl_rst_n wake_rst_n scan_* test_mode}
set partition_skipped {clk rst_n test_mode scan_* hart_id*}

# clock pins
note "timing func at $corner"
report_checks -path_delay max > /dev/null
set clock_pins {}
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  lappend clock_pins $pin
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
note "[llength $clock_pins] register and SRAM clock pins"

# Read the late rising arrival at each clock pin of the core clock's tree,
# ctl_clk included, and leave out the wake domain.
proc arrivals {} {
  global clock_pins
  set result [dict create]
  foreach pin $clock_pins {
    set names [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {![llength $names] || $names eq "wake_clk"} continue
    dict set result [get_full_name $pin] [get_property $pin arrival_max_rise]
  }
  return $result
}
set derated [arrivals]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
report_checks -path_delay max > /dev/null
set nominal [arrivals]
if {![dict size $nominal]} {
  stop "no clock pin has an arrival of core_clk"
}
note "[dict size $nominal] clock pins on core_clk and ctl_clk, [expr {[llength $clock_pins] - [dict size $nominal]}] left out"

proc latest {arrivals} {
  set worst_pin ""
  set worst -1e9
  dict for {pin arrival} $arrivals {
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin $pin
    }
  }
  return [list $worst $worst_pin]
}
header
lassign [latest $nominal] worst worst_pin
lassign [latest $derated] worst_derated -
judge insertion_delay [format "%.3f ns (%.3f derated)" $worst $worst_derated] \
  [format "%.1f ns or less" $latency_limit] [expr {$worst <= $latency_limit}]
note "  latest: $worst_pin"
set channel [open $::env(FLAT_OUT)/latency.txt w]
dict for {pin arrival} $nominal {
  puts $channel [format "%.4f %.4f %s" $arrival [dict get $derated $pin] $pin]
}
close $channel

# Find the clock pins of the registers that a pin reaches or that reach it,
# among the cells whose names begin with the prefix and those of no partition.
proc registers_at {pin direction prefix} {
  global clock_pin_of partitions
  set found {}
  if {$direction eq "input"} {
    foreach end [get_fanout -from $pin -endpoints_only -flat] {
      lappend found [get_full_name [get_cells -of_objects $end]]
    }
  } else {
    foreach path [find_timing_paths -through $pin -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1] {
      lappend found [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
  }
  set pins {}
  foreach cell [lsort -unique $found] {
    set inside ""
    foreach partition $partitions {
      if {[string match $partition/* $cell]} {
        set inside $partition/
      }
    }
    if {$inside eq $prefix && [dict exists $clock_pin_of $cell]} {
      lappend pins [get_full_name [dict get $clock_pin_of $cell]]
    }
  }
  return $pins
}

# Judge the spread of one group of port registers about its mean.
proc judge_group {item pins} {
  global nominal skew_limit
  set values {}
  foreach pin [lsort -unique $pins] {
    if {[dict exists $nominal $pin]} {
      lappend values [dict get $nominal $pin]
    }
  }
  if {![llength $values]} {
    judge $item "no port registers found" [format "%.0f ps about the mean" [expr {$skew_limit * 1000}]] 0
    return ""
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread 0.0
  foreach value $values {
    set spread [expr {max($spread, abs($value - $mean))}]
  }
  judge $item [format "%d registers, mean %.3f ns, %.0f ps off" [llength $values] $mean \
    [expr {$spread * 1000}]] [format "%.0f ps about the mean" [expr {$skew_limit * 1000}]] \
    [expr {$spread <= $skew_limit}]
  return $mean
}

proc skipped {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# top port registers, by clock
set by_clock [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[skipped $name $top_skipped]} continue
  foreach pin [registers_at $port [get_property $port direction] ""] {
    set names [lmap clock [get_property [get_pins $pin] clocks] {get_name $clock}]
    dict lappend by_clock [lindex $names 0] $pin
  }
}
set top_mean ""
foreach clock [lsort [dict keys $by_clock]] {
  set mean [judge_group "top_ports_$clock" [dict get $by_clock $clock]]
  if {$clock eq "core_clk"} {
    set top_mean $mean
  }
}

# partition port registers
foreach partition $partitions {
  set pins {}
  foreach pin [get_pins $partition/*] {
    set name [string range [get_full_name $pin] [string length $partition/] end]
    if {[skipped $name $partition_skipped]} continue
    lappend pins {*}[registers_at $pin [get_property $pin direction] $partition/]
  }
  set mean [judge_group "${partition}_ports" $pins]
  if {$mean ne "" && $top_mean ne ""} {
    report_only "${partition}_offset" [format "%+.0f ps from the top's port registers" \
      [expr {($mean - $top_mean) * 1000}]]
  }
}
verdict "func at $corner"
