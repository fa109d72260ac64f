# Top-level repair after the clock tree, with the control clock late

# The divider has a root of its own at the clock pin, so the hook after the
# tree can only delay ctl_clk. Where the builder leaves the top's core_clk
# registers earlier than ctl_clk, as it did on revision B's re-stitched top
# (offset +0.338 ns slow before any change), delay cells ahead of the
# register roots, which feed the top's own registers alone, take up the
# difference first. The partitions keep their trunk, and the repairs that
# follow mend the hold of the paths from the partitions into the top.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc late_offsets {} {
  lmap corner {slow fast} {
    expr {[mean_clock_arrival ctl_clk $corner] - [mean_clock_arrival core_clk $corner]}
  }
}

proc late_worst {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

# Collect the input pins of the roots that drive the top's own registers.
set register_roots {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {$name eq "clock_register_root" || [regexp {^clock_channel_[0-9]+_root$} $name]} {
    lappend register_roots "$name/A"
  }
}
if {![llength $register_roots]} {
  utl::error FLW 951 "control clock: no register root on core_clk"
}
set root_pins [get_pins $register_roots]
set root_cells [get_cells -of_objects $root_pins]
set root_nets [get_nets -of_objects $root_pins]

# The tree step keeps its roots and their net untouched; free them while the
# delay cells go in, and keep them again after.
unset_dont_touch $root_cells
unset_dont_touch $root_nets
set root_place [[[ord::get_db_block] findInst clock_register_root] getLocation]
set root_xy [lmap coordinate $root_place {ord::dbu_to_microns $coordinate}]

set offsets [late_offsets]
puts [format "control clock: offset %+.3f ns slow, %+.3f ns fast before the register roots' delay" {*}$offsets]
set late_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set late_cells {}
while {[tcl::mathop::+ {*}$offsets] > 0.0} {
  set cell [insert_buffer -buffer_cell [lindex $late_masters 0] -load_pins $root_pins \
    -location $root_xy -buffer_name register_root_delay -net_name register_root_delay]
  estimate_parasitics -placement
  set best_offsets {}
  foreach master $late_masters {
    replace_cell $cell $master
    set trial [late_offsets]
    if {$best_offsets eq "" || [late_worst $trial] < [late_worst $best_offsets]} {
      set best_master $master
      set best_offsets $trial
    }
  }
  if {[late_worst $best_offsets] >= [late_worst $offsets]} {
    remove_buffers $cell
    estimate_parasitics -placement
    break
  }
  replace_cell $cell $best_master
  lappend late_cells $cell
  set offsets $best_offsets
  set root_pins [get_pins -of_objects $cell -filter "direction == input"]
  puts [format "control clock: %s %s ahead of the register roots, offset %+.3f ns slow, %+.3f ns fast" \
    [get_full_name $cell] $best_master {*}$offsets]
}

# Keep the chain only once it is whole, since the next delay cell goes in
# ahead of the last one's input.
foreach cell $late_cells {
  set_dont_touch $cell
}
set_dont_touch $root_cells
set_dont_touch $root_nets
puts "control clock: [llength $late_cells] delay cells ahead of the register roots"

# port register balance
# The builder left a leaf of four stimulation counters on revision B's top
# 0.32 ns ahead of the mean of the top's core_clk port registers, where the
# bar is 300 ps about that mean. Port registers more than 0.2 ns early get a
# delay cell ahead of their clock pins, one for each clock net, of the size
# that brings them nearest the mean. The ports and the registers are found as
# the flat clock latency check finds them.
set port_skipped {core_clk wake_clk core_rst_n ctl_rst_n wake_rst_n scan_* test_mode}
set port_early_limit 0.2
set clock_pin_of [dict create]
foreach pin [all_registers -clock_pins] {
  dict set clock_pin_of [get_full_name [get_cells -of_objects $pin]] $pin
}
set port_cells {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set skip 0
  foreach pattern $port_skipped {
    if {[string match $pattern $name]} {
      set skip 1
    }
  }
  if {$skip} continue
  if {[get_property $port direction] eq "input"} {
    foreach end [get_fanout -from $port -endpoints_only -flat] {
      lappend port_cells [get_full_name [get_cells -of_objects $end]]
    }
  } else {
    foreach path [find_timing_paths -through $port -path_delay max -group_path_count 1000 \
        -endpoint_path_count 1] {
      lappend port_cells [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
  }
}
set port_pins {}
foreach cell [lsort -unique $port_cells] {
  if {![dict exists $clock_pin_of $cell]} continue
  set pin [dict get $clock_pin_of $cell]
  if {[get_name [lindex [get_property $pin clocks] 0]] eq "core_clk"} {
    lappend port_pins $pin
  }
}
if {![llength $port_pins]} {
  utl::error FLW 952 "port registers: no core_clk port register on the top"
}

proc mean_arrival {pins} {
  report_checks -path_delay max > /dev/null
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

set port_mean [mean_arrival $port_pins]
set early_groups [dict create]
foreach pin $port_pins {
  if {[get_property $pin arrival_max_rise] < $port_mean - $port_early_limit} {
    dict lappend early_groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
puts [format "port registers: %d on core_clk, mean %.3f ns, %d clock nets with registers over %.0f ps early" \
  [llength $port_pins] $port_mean [dict size $early_groups] [expr {$port_early_limit * 1000}]]
set port_delays {}
dict for {net pins} $early_groups {
  set block [ord::get_db_block]
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] inst_x inst_y
    set x [expr {$x + [ord::dbu_to_microns $inst_x] / [llength $pins]}]
    set y [expr {$y + [ord::dbu_to_microns $inst_y] / [llength $pins]}]
  }
  set before [expr {abs([mean_arrival $pins] - $port_mean)}]
  set cell [insert_buffer -buffer_cell [lindex $late_masters 0] -load_pins $pins -location [list $x $y] \
    -buffer_name port_register_delay -net_name port_register_delay]
  estimate_parasitics -placement
  set best_gap ""
  foreach master $late_masters {
    replace_cell $cell $master
    set gap [expr {abs([mean_arrival $pins] - $port_mean)}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best_master $master
      set best_gap $gap
    }
  }
  if {$best_gap >= $before} {
    remove_buffers $cell
    estimate_parasitics -placement
    continue
  }
  replace_cell $cell $best_master
  set_dont_touch $cell
  lappend port_delays $cell
  estimate_parasitics -placement
  puts [format "port registers: %s %s ahead of %d registers on %s, %.0f ps from the mean, %.0f ps before" \
    [get_full_name $cell] $best_master [llength $pins] $net [expr {$best_gap * 1000}] [expr {$before * 1000}]]
}
puts "port registers: [llength $port_delays] delay cells"

source [file join [file dirname [info script]] .. crewkerne post_cts.tcl]
