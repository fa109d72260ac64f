# Partition pins

# Put every pin on the west edge, below the north row of SRAMs, so that the
# uncore column reaches each bus in one sweep. The pin placer orders the
# groups along the edge by where their registers lie.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set highest [expr {[[$block getDieArea] yMax] / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "R0"} {
    set highest [expr {min($highest, [[$inst getBBox] yMin] / $dbu - 15)}]
  }
}
set_io_pin_constraint -pin_names [get_ports *] -region left:10-[expr {int($highest)}]
source [file join [file dirname [info script]] .. bus_groups.tcl]
