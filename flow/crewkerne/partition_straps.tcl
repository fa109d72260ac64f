# Top straps over the partitions

# Where a partition's supply pins are TopMetal1 straps, the grid stops each
# top strap at the partition's edge, because the partition occupies
# TopMetal1. Run every top strap that lands on a partition strap as one shape
# over the whole core height instead, so that it lies on the partition's
# strap along its length and the supply analysis sees the two joined.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
lassign [ord::get_core_area] core_x0 core_y0 core_x1 core_y1
set bottom [expr {round($core_y0 * $dbu)}]
set top [expr {round($core_y1 * $dbu)}]

# collect the partitions' straps
set straps [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set origin [lindex [$inst getLocation] 0]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $layer} continue
        dict set straps [list [$net getName] [expr {$origin + [$box xMin]}] \
          [expr {$origin + [$box xMax]}]] 1
      }
    }
  }
}

# draw them
foreach strap [dict keys $straps] {
  lassign $strap name left right
  set wire [odb::dbSWire_create [$block findNet $name] ROUTED]
  odb::dbSBox_create $wire $layer $left $bottom $right $top STRIPE
}
puts "partition straps: [dict size $straps] top straps run over the partitions"
