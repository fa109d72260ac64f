# Partition pins, two-core derivative

# Put every pin on the west edge, below the instruction memory's row, so that
# the uncore column reaches each bus in one sweep. The pin placer orders the
# groups along the edge by where their registers lie.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set highest [expr {[[$block getDieArea] yMax] / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_imem_* [$inst getName]]} {
    set highest [expr {min($highest, [[$inst getBBox] yMin] / $dbu - 15)}]
  }
}
set_io_pin_constraint -pin_names [delete_from_list [get_ports *] [get_ports clk]] \
  -region left:10-[expr {int($highest)}]
source [file join [file dirname [info script]] .. bus_groups.tcl]

# clock pin and root gate
# Fix the clock pin on the west edge level with the middle of the band between
# the rows (the row edge at 510.30 um), and fix the root clock gate on the row
# beside it, so that the tree starts at the pin.
set clock_y 510.30
place_pin -pin_name clk -layer Metal3 -location [list 0.36 $clock_y] -pin_size {0.72 0.2}
set root_gate [$block findInst u_wake.u_root_gate.u_cell]
if {$root_gate eq "NULL"} {
  utl::error FLW 983 "clock root: no root clock gate u_wake.u_root_gate.u_cell"
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] <= 2 * $dbu && [$box yMin] <= $clock_y * $dbu && [$box yMax] > $clock_y * $dbu} {
    $root_gate setOrient [$row getOrient]
    $root_gate setLocation [expr {[$box xMin] + 4 * [$row getSpacing]}] [$box yMin]
    $root_gate setPlacementStatus FIRM
    puts "clock root: [$root_gate getName] at [ord::dbu_to_microns [$box yMin]] um beside the clock pin"
  }
}
if {[$root_gate getPlacementStatus] ne "FIRM"} {
  utl::error FLW 984 "clock root: no row beside the clock pin at $clock_y um"
}
