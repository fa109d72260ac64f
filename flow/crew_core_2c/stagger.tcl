# Staggered rail stacks

# Keep the stack of rail r at strap s of the same net only where r + s is
# even, so that neighbouring rails of a net take alternate straps. Each
# stack's TopVia1 landing pad closes Metal5 tracks for the whole gcell, and
# with a stack at every rail the strap columns lost a sixth of their
# horizontal capacity and held all but a few tracks of the global route's
# overflow. Every rail stays joined to a strap at least every 151.2 um.
if {$::env(C2_GRID_STACK) ne "staggered"} {
  return
}
set block [ord::get_db_block]

# A strap's middle can lie on a rail, so only vias and the short pads that
# the grid adds to them for minimum area are removed with a stack.
set pad_limit [expr {3 * [$block getDbUnitsPerMicron]}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Group the grid's shapes by their centre.
  set shapes [dict create]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      dict lappend shapes $centre $box
    }
  }

  # Find the rail stacks, the centres that hold a via from Metal1.
  set stacks {}
  dict for {centre boxes} $shapes {
    foreach box $boxes {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "Metal1"} {
        lappend stacks $centre
        break
      }
    }
  }

  # Find the rail pieces, which the rows' gaps at the SRAMs cut.
  set pieces {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "Metal1" && [$box getDX] > [$box getDY]} {
        lappend pieces [list [expr {([$box yMin] + [$box yMax]) / 2}] [$box xMin] [$box xMax]]
      }
    }
  }
  set piece_stacks [dict create]
  foreach centre $stacks {
    lassign $centre x y
    foreach piece $pieces {
      lassign $piece piece_y x_min x_max
      if {$piece_y == $y && $x >= $x_min && $x <= $x_max} {
        dict lappend piece_stacks $piece $centre
        break
      }
    }
  }

  # Remove every second stack along each strap and each rail. A rail piece
  # that reaches only one strap of its net keeps its stack, since it would
  # float without it.
  set straps [lsort -integer -unique [lmap centre $stacks {lindex $centre 0}]]
  set rails [lsort -integer -unique [lmap centre $stacks {lindex $centre 1}]]
  set removed 0
  dict for {piece centres} $piece_stacks {
    if {[llength $centres] < 2} {
      continue
    }
    foreach centre $centres {
      set strap [lsearch -exact $straps [lindex $centre 0]]
      set rail [lsearch -exact $rails [lindex $centre 1]]
      if {($strap + $rail) % 2 == 1} {
        foreach box [dict get $shapes $centre] {
          if {[$box isVia] || max([$box getDX], [$box getDY]) < $pad_limit} {
            odb::dbSBox_destroy $box
          }
        }
        incr removed
      }
    }
  }
  puts "stagger: $net_name keeps [expr {[llength $stacks] - $removed}] of [llength $stacks] rail stacks\
    on [llength $straps] straps and [dict size $piece_stacks] rail pieces"
}
