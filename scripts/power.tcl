# Full-load and idle power against release 1.2

set check_name power
set key_prefix power
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
source $script_dir/flat_load.tcl
set out $::env(FLAT_OUT)
set coverage_limit 95.0
set full_limit 90.0
set ratio_limit 15.0
set cell_groups {Sequential Combinational Clock}

# Release 1.2's figures in mW, priced by this check on the 1.2 layouts of
# run signoff-5 (commit 151e34c): full load is cells and SRAMs, with the
# SRAMs priced by their edges, over the full-load window, and idle is cells
# over the all-WFI window. They are three-core figures, so a design with
# another core count has its figures printed and only idle against full
# load judged.
set baselines {
  3 {
    revision_a {full 114.057 idle 2.904}
    revision_b {full 112.680 idle 2.496}
  }
}
set baseline_run "run power-1 on the 1.2 sign-off outputs of run signoff-5"
set revision revision_a
if {[info exists ::env(CHECK_REVISION)] && $::env(CHECK_REVISION) ne ""} {
  set revision $::env(CHECK_REVISION)
}

# SRAM roles by wrapper instance
set sram_roles {
  u_imem_data  {instruction data 512x64}
  u_imem_check {instruction check 512x16}
  u_dmem_data  {data memory data 512x64}
  u_dmem_check {data check 512x16}
  u_ckpt_mem   {checkpoint 256x64}
}

# Sort every leaf cell once into the timer's groups. A cell whose outputs
# all carry a clock counts as clock, as the timer's own report counts it.
note "sorting the cells into groups"
set cell_group [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set library_cell [get_lib_cells -of_objects $cell]
  if {[get_property $library_cell is_memory] || [get_property $library_cell is_macro]} {
    set group Macro
  } else {
    set group Clock
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {![llength [get_property $pin clocks]]} {
        set group [expr {[get_property $library_cell is_sequential] ? "Sequential" : "Combinational"}]
        break
      }
    }
  }
  dict set cell_group $cell $group
}
note "[dict size $cell_group] leaf cells"

# Price one window: check the annotation, return the group totals in mW and
# write every cell's power to cells_WINDOW.txt.
proc window_power {window vcd} {
  global out cell_group
  note "reading the activity of the $window window from $vcd"
  read_vcd -scope $::env(POWER_SCOPE) [need $vcd]
  report_activity_annotation > $out/activity_$window.txt
  set annotated 0
  set pins 0
  set handle [open $out/activity_$window.txt]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*([a-z ]+?)\s+([0-9]+)\s*$} $line -> source count]} {
      incr pins $count
      if {$source eq "vcd"} {
        incr annotated $count
      }
    }
  }
  close $handle
  if {!$annotated} {
    stop "no pin activity came from $vcd"
  }
  set power [dict create share [expr {100.0 * $annotated / $pins}]]

  report_power -digits 6 -format json > $out/power_$window.json
  set handle [open $out/power_$window.json]
  set report [read $handle]
  close $handle
  foreach group {Sequential Combinational Clock Macro} {
    set pattern [string map [list GROUP $group] {"GROUP":\s*\{[^\}]*"total":\s*([-+.0-9eE]+)}]
    if {![regexp $pattern $report -> total]} {
      stop "the power report of the $window window has no $group total"
    }
    dict set power $group [expr {1000.0 * $total}]
  }

  set scene [sta::cmd_scene]
  set sums {Sequential 0.0 Combinational 0.0 Clock 0.0 Macro 0.0}
  set handle [open $out/cells_$window.txt w]
  puts $handle "# cell master group internal_mW switching_mW leakage_mW total_mW"
  dict for {cell group} $cell_group {
    lassign [sta::instance_power $cell $scene] internal switching leakage total
    puts $handle [format "%s %s %s %.6e %.6e %.6e %.6e" [get_full_name $cell] [get_property $cell ref_name] \
      $group [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
    if {$group eq "Macro"} {
      dict set power sram [get_full_name $cell] [expr {1e3 * $total}]
      dict set power sram_rest [get_full_name $cell] [expr {1e3 * ($switching + $leakage)}]
    }
    dict set sums $group [expr {[dict get $sums $group] + 1e3 * $total}]
  }
  close $handle

  # The cells' own figures must add up to the report's groups, or the
  # breakdown would be sorted differently from the bars.
  foreach group {Sequential Combinational Clock Macro} {
    set sum [dict get $sums $group]
    if {abs($sum - [dict get $power $group]) > 0.001 * [dict get $power $group] + 1e-6} {
      stop [format "the cells of group %s add up to %.4f mW, against %.4f mW in the report" \
        $group $sum [dict get $power $group]]
    }
  }
  return $power
}

set full [window_power full $::env(POWER_FULL_VCD)]
set idle [window_power idle $::env(POWER_IDLE_VCD)]

# SRAM clock edges
# The timer prices a macro's clock pin from each enable's share of the time,
# as if the enables were independent, although the wrapper drives the read
# enable from the write enable. Each macro's clock energy is therefore taken
# edge by edge from the dump with the Liberty's energy for the enables at
# that edge, and only its output switching and leakage from the timer.
proc read_edges {window path} {
  global $window
  set power [set $window]
  set handle [open [need $path]]
  set edges [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
      stop "unparsed line in $path: $line"
    }
    regsub {\.} [lindex $line 0] / name
    dict set edges $name [lindex $line 2]
  }
  close $handle
  if {[lsort [dict keys $edges]] ne [lsort [dict keys [dict get $power sram]]]} {
    stop "the macros in $path are not those of the netlist"
  }
  set sum 0.0
  dict for {name clock} $edges {
    set value [expr {$clock + [dict get $power sram_rest $name]}]
    dict set power sram_edges $name $value
    set sum [expr {$sum + $value}]
  }
  dict set power SRAMs $sum
  set $window $power
}
read_edges full $::env(POWER_FULL_SRAM)
read_edges idle $::env(POWER_IDLE_SRAM)

# groups and SRAMs
foreach window {full idle} {
  set power [set $window]
  set cells 0.0
  foreach group $cell_groups {
    set cells [expr {$cells + [dict get $power $group]}]
  }
  dict set power cells $cells
  dict set power total [expr {$cells + [dict get $power SRAMs]}]
  set $window $power
}
puts ""
puts [format "  %-32s %12s %12s" "group (mW)" full idle]
foreach group [concat $cell_groups cells Macro SRAMs total] {
  puts [format "  %-32s %12.3f %12.3f" [string map {Macro "SRAMs, timer"} $group] \
    [dict get $full $group] [dict get $idle $group]]
}
puts ""
puts [format "  %-32s %6s %12s %12s %12s %12s" "SRAM, over every core (mW)" macros full "full, timer" \
  idle "idle, timer"]
set sram_sum {full 0.0 idle 0.0}
dict for {wrapper role} $sram_roles {
  set macros 0
  set sums {full 0.0 idle 0.0 full_timer 0.0 idle_timer 0.0}
  dict for {name value} [dict get $full sram] {
    if {[string match "*/$wrapper.*" $name]} {
      incr macros
      foreach window {full idle} {
        dict set sums $window [expr {[dict get $sums $window] + [dict get [set $window] sram_edges $name]}]
        dict set sums ${window}_timer [expr {[dict get $sums ${window}_timer] + [dict get [set $window] sram $name]}]
      }
    }
  }
  if {$macros != [llength $partitions]} {
    stop "$macros macros of $wrapper found, against one in each of [llength $partitions] cores"
  }
  puts [format "  %-32s %6d %12.3f %12.3f %12.3f %12.3f" $role $macros [dict get $sums full] \
    [dict get $sums full_timer] [dict get $sums idle] [dict get $sums idle_timer]]
  foreach window {full idle} {
    dict set sram_sum $window [expr {[dict get $sram_sum $window] + [dict get $sums $window]}]
  }
}
if {abs([dict get $sram_sum full] - [dict get $full SRAMs]) > 0.001 * [dict get $full SRAMs]} {
  stop "the SRAM roles do not add up to every macro"
}

# bars
set cores [llength $partitions]
if {[dict exists $baselines $cores]} {
  if {![dict exists $baselines $cores $revision]} {
    stop "no release 1.2 baseline for $revision"
  }
  set baseline [dict get $baselines $cores $revision]
  set full_bar [expr {$full_limit / 100.0 * [dict get $baseline full]}]
  set idle_bar [dict get $baseline idle]
  note "release 1.2 baseline of $revision: full load [dict get $baseline full] mW (cells and SRAMs),\
    idle [dict get $baseline idle] mW (cells), from $baseline_run"
} else {
  set baseline {}
  note "no release 1.2 baseline for $cores cores: full load and idle cells are printed, not barred"
}
header
foreach window {full idle} {
  set share [dict get [set $window] share]
  judge activity_$window [format "%.1f%% of pins from the dump" $share] \
    [format "%.0f%% or more" $coverage_limit] [expr {$share >= $coverage_limit}]
}

# Judge the power at the microwatt that the figures and baselines are
# written in, so that release 1.2's own layouts meet the idle bar.
proc microwatts {milliwatts} {
  return [expr {round(1000.0 * $milliwatts)}]
}
set full_total [dict get $full total]
set idle_cells [dict get $idle cells]
if {[llength $baseline]} {
  judge full_load [format "%.3f mW (%.1f%% of 1.2)" $full_total [expr {100.0 * $full_total / [dict get $baseline full]}]] \
    [format "<= %.3f mW (%.0f%% of %.3f)" $full_bar $full_limit [dict get $baseline full]] \
    [expr {[microwatts $full_total] <= [microwatts $full_bar]}]
  judge idle_cells [format "%.3f mW" $idle_cells] [format "<= %.3f mW (1.2)" $idle_bar] \
    [expr {[microwatts $idle_cells] <= [microwatts $idle_bar]}]
} else {
  report_only full_load [format "%.3f mW, cells and SRAMs" $full_total]
  report_only idle_cells [format "%.3f mW" $idle_cells]
}
set full_cells [dict get $full cells]
if {$full_cells <= 0} {
  stop "the full-load window shows no standard-cell power"
}
set ratio [expr {100.0 * $idle_cells / $full_cells}]
judge idle_ratio [format "%.1f%% (%.3f of %.3f mW)" $ratio $idle_cells $full_cells] \
  [format "%.0f%% or less" $ratio_limit] [expr {$ratio <= $ratio_limit}]
verdict "func at $corner"
