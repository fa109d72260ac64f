# Top straps over and beside the partitions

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

# column via stacks
# Every strap that crosses the uncore column joins each Metal1 rail there
# through a stack of vias, which takes the upright tracks under the strap
# for the column's whole height. The column's global routes overflowed
# under those stacks beside the partitions, so there each rail keeps only
# the stacks of its net's westmost strap. The channels between the
# partitions keep every stack.
set column_east [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  [$inst getBBox] xMin
}]]
set beside_spans [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  list [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}]
set cut_layers {Metal2 Metal3 Metal4 Metal5}
set removed 0
foreach name {VDD VSS} {
  set stacks {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] ni $cut_layers} continue
      if {[$sbox xMax] > $column_east} continue
      foreach span $beside_spans {
        lassign $span low high
        if {[$sbox yMin] >= $low && [$sbox yMax] <= $high} {
          dict lappend stacks [expr {round([$sbox xCenter] / double($dbu))}] $sbox
          break
        }
      }
    }
  }
  if {![dict size $stacks]} continue
  set kept [tcl::mathfunc::min {*}[dict keys $stacks]]
  dict for {x shapes} $stacks {
    if {$x == $kept} continue
    foreach sbox $shapes {
      odb::dbSBox_destroy $sbox
      incr removed
    }
  }
  puts [format "column via stacks: %s rails beside the partitions fed from the strap at %d um, %d other straps" \
    $name $kept [expr {[dict size $stacks] - 1}]]
}
puts "column via stacks: $removed via and metal shapes removed beside the partitions"
