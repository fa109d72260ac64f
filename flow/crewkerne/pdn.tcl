# Top-level power grid

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# find the partitions' straps
# Where a partition's supply pins are TopMetal1 straps, the top's straps
# continue each one at the same pitch, width and place. Otherwise its pins
# are Metal5 straps, which any TopMetal1 strap of the top crosses. Offsets
# count from the core area's west edge to a strap's centre line.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [lindex [ord::get_core_area] 0]
set strap_pitch 75.6
set strap_width 2.2
set strap_offsets {VSS 13.6 VDD 51.4}
set partition_layer Metal5
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set origin [lindex [$inst getLocation] 0]
  foreach net {VDD VSS} {
    set shapes {}
    foreach mpin [[$master findMTerm $net] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} continue
        lappend shapes [list [$box xMin] [$box xMax]]
      }
    }
    if {![llength $shapes]} continue
    set partition_layer TopMetal1
    set shapes [lsort -integer -unique -index 0 $shapes]
    lassign [lindex $shapes 0] left right
    if {[llength $shapes] > 1} {
      set strap_pitch [expr {([lindex $shapes 1 0] - $left) / double($dbu)}]
    }
    set strap_width [expr {($right - $left) / double($dbu)}]
    set x [expr {($origin + ($left + $right) / 2.0) / double($dbu) - $core_x0}]
    dict set strap_offsets $net [expr {fmod($x, $strap_pitch)}]
  }
  break
}
puts [format "power grid: partition supply pins on %s, TopMetal1 straps %.2f um wide every %.2f um, VDD at %.2f, VSS at %.2f" \
  $partition_layer $strap_width $strap_pitch [dict get $strap_offsets VDD] [dict get $strap_offsets VSS]]

# cell rows
# TopMetal1 straps run over the whole block, partitions included, and are the
# block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach net {VDD VSS} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset [dict get $strap_offsets $net] -nets $net
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# partitions
# Metal5 supply pins are joined by every TopMetal1 strap that crosses them.
# TopMetal1 supply pins get no macro grid: the grid stops the top's straps
# at their edges, and the step after it runs those straps on over them.
if {$partition_layer eq "Metal5"} {
  define_pdn_grid -name partitions -macro -cells {crew_core} -voltage_domains CORE
  add_pdn_connect -grid partitions -layers {Metal5 TopMetal1}
}
