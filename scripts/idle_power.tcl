# Standard-cell power with all cores in WFI against full load, flat

set check_name idle_power
set key_prefix idle_power
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
source $script_dir/flat_load.tcl
set out $::env(FLAT_OUT)
set ratio_limit 15.0
set coverage_limit 95.0
set cell_groups {Sequential Combinational Clock}

# Read one window's activity and return its annotated share and its power in
# mW, by group.
proc window_power {window vcd} {
  global out
  note "reading the activity of the $window window from $vcd"
  read_vcd -scope $::env(POWER_SCOPE) [need $vcd]
  report_activity_annotation > $out/activity_$window.txt
  report_power > $out/power_$window.txt

  set counts [dict create]
  set handle [open $out/activity_$window.txt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([a-z ]+?)\s+([0-9]+)\s*$} $line -> source count]} {
      dict set counts $source $count
    }
  }
  close $handle
  set pins [tcl::mathop::+ 0 {*}[dict values $counts]]
  if {!$pins || ![dict exists $counts vcd]} {
    stop "no pin activity came from $vcd"
  }
  set power [dict create share [expr {100.0 * [dict get $counts vcd] / $pins}]]

  set handle [open $out/power_$window.txt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
        $line -> group internal switching leakage total]} {
      dict set power $group [expr {$total * 1000.0}]
    }
  }
  close $handle
  foreach group {Sequential Combinational Clock Macro Total} {
    if {![dict exists $power $group]} {
      stop "the power report of the $window window has no $group line"
    }
  }
  return $power
}

set full [window_power full $::env(POWER_FULL_VCD)]
set idle [window_power idle $::env(POWER_IDLE_VCD)]
header
foreach window {full idle} {
  set power [set $window]
  judge activity_$window [format "%.1f%% of pins from the dump" [dict get $power share]] \
    [format "%.0f%% or more" $coverage_limit] [expr {[dict get $power share] >= $coverage_limit}]
  set cells 0.0
  foreach group $cell_groups {
    set cells [expr {$cells + [dict get $power $group]}]
  }
  set ${window}_cells $cells
  report_only power_$window [format "cells %.3f mW, SRAMs %.3f mW" $cells [dict get $power Macro]]
}
if {$full_cells <= 0} {
  stop "the full-load window shows no standard-cell power"
}
set ratio [expr {100.0 * $idle_cells / $full_cells}]
judge idle_ratio [format "%.1f%% (%.3f of %.3f mW)" $ratio $idle_cells $full_cells] \
  [format "%.0f%% or less" $ratio_limit] [expr {$ratio <= $ratio_limit}]
verdict "func at $corner"
