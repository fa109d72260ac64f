# Two-core top pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1

# find the column and the channel
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crew_core"} {
    lappend partitions [list [[$inst getBBox] yMin] [$inst getBBox]]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
if {[llength $partitions] != 2} {
  utl::error FLW 951 "two-core pins: [llength $partitions] partitions found"
}
set column_east [expr {[[lindex $partitions 0] xMin] / double($dbu)}]
set channel_low [expr {[[lindex $partitions 0] yMax] / double($dbu)}]
set channel_high [expr {[[lindex $partitions 1] yMin] / double($dbu)}]

# Put core_clk on the west edge level with the middle of the channel, so
# that the trunk to both partition clock pins stays short, and the host and
# bus pins along the rest of the west edge.
set channel_middle [expr {round(($channel_low + $channel_high) / 2.0 / 0.42) * 0.42}]
place_pin -pin_name core_clk -layer Metal3 -location [list 0 $channel_middle] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {axi_* ahb_* ctl_phase}] -region left:*

# Put the stimulation stream on the east edge within the channel, where its
# output registers sit.
set_io_pin_constraint -pin_names [get_ports stim_*] \
  -region right:[expr {int($channel_low + 10)}]-[expr {int($channel_high - 10)}]

# Revision B keeps every north and south pin where it is and gives up the
# east twentieth of the width, and its column is narrower by that strip. So
# these pins stay over the part of the column that revision B keeps, clear
# of the keep-out band in front of its partitions' pins.
set die_width [ord::dbu_to_microns [$die dx]]
set strip [expr {ceil($die_width * 0.05 / 0.48 - 1e-6) * 0.48}]
set pin_east [expr {int($column_east - $strip - 20.0)}]
if {$pin_east < 100} {
  utl::error FLW 952 "two-core pins: only [expr {$pin_east - 10}] um of edge over revision B's column"
}
set_io_pin_constraint -pin_names [get_ports {irq_src* wake_clk *_rst_n scan_* test_mode}] \
  -region bottom:10-$pin_east
set_io_pin_constraint -pin_names [get_ports mon_*] -region top:10-$pin_east
puts [format "two-core pins: core_clk at %.2f um, north and south pins from 10 to %d um, stimulation pins %.0f to %.0f um" \
  $channel_middle $pin_east $channel_low $channel_high]
source [file join [file dirname [info script]] .. bus_groups.tcl]
