# Spare sites

# Keep room for the spare clusters on an even lattice over the core, so that
# every cell lies near fill that holds a spare flop and its gates. Each site
# is a hard placement blockage that stands through placement, the clock tree
# and routing; spare_sites_free.tcl takes it out before fill.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {$::env(SPARE_SITE_PITCH) * $dbu}]
set width [expr {round($::env(SPARE_SITE_WIDTH) * $dbu)}]
set site_rows $::env(SPARE_SITE_ROWS)
set edge [expr {round($::env(SPARE_SITE_EDGE) * $dbu)}]
set core [$block getCoreArea]

# free spans of each row
# Macros, their halos and the blockages already in the floorplan are cut out,
# and so is a band along the core's edges, which the pins need.
set cuts {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend cuts [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
set spans [dict create]
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [$box yMin]
  set top [$box yMax]
  set row_height [expr {$top - $y}]
  set site_width [[$row getSite] getWidth]
  if {$y < [$core yMin] + $edge || $top > [$core yMax] - $edge} continue
  set pieces [list [list [expr {max([$box xMin], [$core xMin] + $edge)}] \
    [expr {min([$box xMax], [$core xMax] - $edge)}] [$box xMin]]]
  foreach cut $cuts {
    lassign $cut x0 y0 x1 y1
    if {$y1 <= $y || $y0 >= $top} continue
    set kept {}
    foreach piece $pieces {
      lassign $piece left right origin
      if {$x1 <= $left || $x0 >= $right} {
        lappend kept $piece
        continue
      }
      if {$left < $x0} {
        lappend kept [list $left $x0 $origin]
      }
      if {$x1 < $right} {
        lappend kept [list $x1 $right $origin]
      }
    }
    set pieces $kept
  }
  dict lappend spans $y {*}$pieces
}

# Find the spans that a site of several rows can take at each row.
set ys [lsort -integer [dict keys $spans]]
set stacks {}
foreach y $ys {
  set common [dict get $spans $y]
  for {set row 1} {$row < $site_rows} {incr row} {
    set above [expr {$y + $row * $row_height}]
    if {![dict exists $spans $above]} {
      set common {}
      break
    }
    set next {}
    foreach piece $common {
      lassign $piece left right origin
      foreach other [dict get $spans $above] {
        lassign $other other_left other_right
        set low [expr {max($left, $other_left)}]
        set high [expr {min($right, $other_right)}]
        if {$high > $low} {
          lappend next [list $low $high $origin]
        }
      }
    }
    set common $next
  }
  foreach piece $common {
    lassign $piece left right origin
    if {$right - $left >= $width} {
      lappend stacks [list $y $left $right $origin]
    }
  }
}
if {[llength $stacks] == 0} {
  utl::error FLW 971 "spare sites: no row span holds a site of $site_rows rows by $::env(SPARE_SITE_WIDTH) um"
}

# Take each lattice point onto the nearest free place for a site. A point
# with none within half a pitch lies inside a macro and is dropped, since its
# neighbours reach the cells along that macro's edges.
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, round($core_width / $pitch))}]
set lines [expr {max(1, round($core_height / $pitch))}]
set height [expr {$site_rows * $row_height}]
set sites {}
set dropped 0
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set point_x [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}]
    set point_y [expr {[$core yMin] + ($line + 0.5) * $core_height / $lines}]
    set best {}
    foreach stack $stacks {
      lassign $stack y left right origin
      set x [expr {min(max($point_x - $width / 2.0, $left), $right - $width)}]
      set x [expr {$origin + int(ceil(($x - $origin) / double($site_width))) * $site_width}]
      if {$x + $width > $right} {
        set x [expr {$x - $site_width}]
      }
      if {$x < $left} continue
      set distance [expr {hypot($x + $width / 2.0 - $point_x, $y + $height / 2.0 - $point_y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $x $y]
      }
    }
    if {$best eq {} || [lindex $best 0] > $pitch / 2.0} {
      incr dropped
      continue
    }
    lassign $best distance x y
    set overlap 0
    foreach site $sites {
      lassign $site x0 y0 x1 y1
      if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
        set overlap 1
      }
    }
    if {$overlap} {
      incr dropped
      continue
    }
    lappend sites [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
}

foreach site $sites {
  odb::dbBlockage_create $block {*}$site
}
puts "spare sites: [llength $sites] sites of $site_rows rows by $::env(SPARE_SITE_WIDTH) um kept free on a\
  $columns by $lines lattice, $dropped points dropped inside macros or on a site already taken"
