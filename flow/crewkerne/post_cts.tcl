# Top-level repair after the clock tree

# Buffer each scan input port, which the flow's port buffering leaves without
# one at this level, and keep the buffer through the repairs.
foreach port [get_ports scan_in*] {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects $port] \
    -buffer_name scan_input -net_name scan_input]
  set_dont_touch $buffer
}

# control clock balance
# The AXI4-Lite budgets count from the mean arrival of ctl_clk at the top's
# registers, and every other budget from that of core_clk, so the two means
# must meet at every corner. Both are measured here on the built tree, as the
# constraints measure them, and delay cells ahead of the divider's clock pin
# take up the difference. The divider was tapped early for this.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Return the offset of ctl_clk from core_clk at the slow and the fast corner.
proc control_offsets {} {
  lmap corner {slow fast} {
    expr {[mean_clock_arrival ctl_clk $corner] - [mean_clock_arrival core_clk $corner]}
  }
}

proc worst {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

set divider_clock [get_pins u_clocks.u_divider.clk_out*/CLK]
set divider_place [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $divider_clock]]] getLocation]
set divider_xy [lmap coordinate $divider_place {ord::dbu_to_microns $coordinate}]
set offsets [control_offsets]
puts [format "control clock: ctl_clk mean %.3f ns, core_clk mean %.3f ns at the slow corner after the tree" \
  [mean_clock_arrival ctl_clk slow] [mean_clock_arrival core_clk slow]]
puts [format "control clock: offset %+.3f ns slow, %+.3f ns fast" {*}$offsets]
if {[tcl::mathop::+ {*}$offsets] > 0.0} {
  utl::warn FLW 942 "control clock: ctl_clk comes after core_clk although the divider is tapped\
    early, and delay cells cannot help: tap it earlier"
}

# Add one delay cell at a time, of the size that brings the worse corner
# nearest zero, and take the last one out again if no size brings it nearer.
# Free the divider's own root net, where the tree step gave it one.
foreach net [get_nets -quiet clock_divider_root_net] {
  unset_dont_touch $net
}
set delay_masters {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set delay_cells {}
while {[tcl::mathop::+ {*}$offsets] < 0.0} {
  set cell [insert_buffer -buffer_cell [lindex $delay_masters 0] -load_pins $divider_clock \
    -location $divider_xy -buffer_name control_clock_delay -net_name control_clock_delay]
  estimate_parasitics -placement
  set best_offsets {}
  foreach master $delay_masters {
    replace_cell $cell $master
    set trial [control_offsets]
    if {$best_offsets eq "" || [worst $trial] < [worst $best_offsets]} {
      set best_master $master
      set best_offsets $trial
    }
  }
  if {[worst $best_offsets] >= [worst $offsets]} {
    remove_buffers $cell
    estimate_parasitics -placement
    break
  }
  replace_cell $cell $best_master
  lappend delay_cells $cell
  set offsets $best_offsets
  puts [format "control clock: %s %s, offset %+.3f ns slow, %+.3f ns fast" \
    [get_full_name $cell] $best_master {*}$offsets]
}

# Keep the chain through the repairs, and report what is left.
foreach cell $delay_cells {
  set_dont_touch $cell
}
detailed_placement
estimate_parasitics -placement
puts [format "control clock: %d delay cells, offset %+.3f ns slow, %+.3f ns fast (target 0)" \
  [llength $delay_cells] {*}[control_offsets]]

source [file join [file dirname [info script]] .. post_cts.tcl]

# Pad the divider's data paths by hand, because hold repair leaves alone a
# register whose output is also a clock. The divider's clock is tapped early
# for the control clock's balance, so its data reaches ctl_phase early.
set divider [get_cells u_clocks.u_divider.clk_out*]
for {set round 0} {$round < 4} {incr round} {
  set ends {}
  foreach scene {slow fast} {
    foreach path [find_timing_paths -from $divider -path_delay min -scene $scene \
        -group_path_count 20 -endpoint_path_count 1 -slack_max 0.05] {
      lappend ends [get_full_name [get_property $path endpoint]]
    }
  }
  set ends [lsort -unique $ends]
  if {![llength $ends]} break
  foreach end $ends {
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [get_pins $end] \
      -buffer_name divider_hold -net_name divider_hold
  }
  detailed_placement
  estimate_parasitics -placement
  puts "divider hold: round $round padded [llength $ends] ends"
}
puts "post tree: hold [format %.3f [worst_slack -min]] ns"
