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
  set_dont_touch $cell
  lappend late_cells $cell
  set offsets $best_offsets
  set root_pins [get_pins -of_objects $cell -filter "direction == input"]
  puts [format "control clock: %s %s ahead of the register roots, offset %+.3f ns slow, %+.3f ns fast" \
    [get_full_name $cell] $best_master {*}$offsets]
}
set_dont_touch $root_cells
set_dont_touch $root_nets
puts "control clock: [llength $late_cells] delay cells ahead of the register roots"

source [file join [file dirname [info script]] .. crewkerne post_cts.tcl]
