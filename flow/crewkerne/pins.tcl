# Top-level pins

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# find the column and the first channel
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "crew_core"} {
    lappend partitions [list [[$inst getBBox] yMin] [$inst getBBox]]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set column_east [expr {[[lindex $partitions 0] xMin] / $dbu - 10}]
set channel_low [expr {[[lindex $partitions 0] yMax] / $dbu + 10}]
set channel_high [expr {[[lindex $partitions 1] yMin] / $dbu - 10}]

# Put the host and bus pins on the west edge, with core_clk fixed at its
# middle so that the trunk to every partition stays short.
set middle [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
place_pin -pin_name core_clk -layer Metal3 -location [list 0 $middle] -force_to_die_boundary
set_io_pin_constraint -pin_names [get_ports {axi_* ahb_* ctl_phase}] -region left:*

# Put the stimulation stream on the east edge at the end of the first
# channel, where its output registers sit.
set_io_pin_constraint -pin_names [get_ports stim_*] \
  -region right:[expr {int($channel_low)}]-[expr {int($channel_high)}]

# Put the south and north pins over the uncore column only, which keeps them
# out of the east twentieth of the width that revision B gives up.
set_io_pin_constraint -pin_names [get_ports {irq_src* wake_clk *_rst_n scan_* test_mode}] \
  -region bottom:10-[expr {int($column_east)}]
set_io_pin_constraint -pin_names [get_ports mon_*] -region top:10-[expr {int($column_east)}]
source [file join [file dirname [info script]] .. bus_groups.tcl]
