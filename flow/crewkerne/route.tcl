# Top-level routing

# Route the trunk of the clock tree on Metal4 and Metal5, which the tree
# builder counted on, because the trunk runs over a millimetre to the
# partitions and the lower layers would add about half a nanosecond.
set_routing_layers -clock Metal4-Metal5

# Reserve less of the upright layers in the top than in the partition. The
# buses from the uncore to the outer partitions run upright through the west
# column, where Metal2 and Metal4 are the only upright layers, and at the
# partition's reserve they overflowed there while Metal3 and Metal5 stood
# mostly free.
set_global_routing_layer_adjustment Metal2 0.40
set_global_routing_layer_adjustment Metal4 0.10

# partition pin antennas

# The partition's abstract states no antenna areas, so a net into it can
# break the antenna rule at the gates inside while the checker sees nothing.
# Put a diode beside each partition input pin and beside the cell that
# drives the net into it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set added 0

proc put_diode {block diode name net x y} {
  set inst [odb::dbInst_create $block $diode $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}

# Place each pin's diode just outside the partition's west edge, and each
# driver's diode on its driver, and let legalisation find their sites.
set drivers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "crew_core"} continue
  set west [[$inst getBBox] xMin]
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set y [[$iterm getBBox] yMin]
    put_diode $block $diode partition_antenna_$added $net [expr {$west - 2 * $diode_width}] $y
    incr added
    foreach source [$net getITerms] {
      if {[$source isOutputSignal] && ![[$source getInst] isBlock]} {
        dict set drivers [$net getName] [list $net [$source getInst]]
      }
    }
  }
}
dict for {name entry} $drivers {
  lassign $entry net inst
  lassign [$inst getLocation] x y
  put_diode $block $diode partition_antenna_$added $net $x $y
  incr added
}
puts "partition antennas: $added diodes"

global_connect
detailed_placement
