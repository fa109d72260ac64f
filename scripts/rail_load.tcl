# Full-load power of every partition cell

set check_name rail_load
set key_prefix rail_load
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
source $script_dir/flat_load.tcl
set out $::env(RAIL_OUT)

# activity of the full-load window
# A pin without activity from the dump would take the timer's default and
# price the window too low, so every pin must come from the dump.
note "reading the full-load window from $::env(RAIL_VCD)"
read_vcd -scope $::env(POWER_SCOPE) [need $::env(RAIL_VCD)]
report_activity_annotation > $out.activity
set handle [open $out.activity]
set counts [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*([a-z ]+?)\s+([0-9]+)\s*$} $line -> source count]} {
    dict set counts $source $count
  }
}
close $handle
if {![dict exists $counts vcd] || ![dict get $counts vcd]} {
  stop "no pin activity came from $::env(RAIL_VCD)"
}
dict for {source count} $counts {
  if {$source ne "vcd" && $count} {
    stop "$count pins take their activity from $source, not from the dump"
  }
}
note "[dict get $counts vcd] pins annotated from the dump"

# power of each partition cell
set scene [sta::cmd_scene]
set handle [open $out w]
puts $handle "# corner $corner, window $::env(RAIL_VCD)"
puts $handle "# partition cell master kind total_mW"
set sums [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set partition [lindex [split $name /] 0]
  if {$partition ni $partitions} {
    continue
  }
  set master [get_property $cell ref_name]
  set kind [expr {$master in $srams ? "sram" : "cell"}]
  set total [expr {1e3 * [lindex [sta::instance_power $cell $scene] 3]}]
  puts $handle [format "%s %s %s %s %.6e" $partition [string range $name [string length $partition/] end] \
    $master $kind $total]
  set key "$partition $kind"
  if {![dict exists $sums $key]} {
    dict set sums $key 0.0
  }
  dict set sums $key [expr {[dict get $sums $key] + $total}]
}
close $handle

# totals by partition
foreach partition $partitions {
  foreach kind {cell sram} {
    if {![dict exists $sums "$partition $kind"]} {
      stop "partition $partition has no $kind power"
    }
  }
  note [format "%s at %s: cells %.3f mW, SRAMs %.3f mW" $partition $corner \
    [dict get $sums "$partition cell"] [dict get $sums "$partition sram"]]
}
note "wrote $out"
exit 0
