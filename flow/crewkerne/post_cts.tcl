# Top-level repair after the clock tree

# Buffer each scan input port, which the flow's port buffering leaves without
# one at this level, and keep the buffer through the repairs.
foreach port [get_ports scan_in*] {
  set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -net [get_nets -of_objects $port] \
    -buffer_name scan_input -net_name scan_input]
  set_dont_touch $buffer
}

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
