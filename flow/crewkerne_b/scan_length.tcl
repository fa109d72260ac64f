# Scan chain length

# Sum, over every scan input, the Manhattan distance between the cell and
# the cell or port that drives its chain, looking back through buffers,
# inverters and delay cells. Usage: SCAN_LAYOUT=X.odb laypnr -exit scan_length.tcl
read_db $::env(SCAN_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Return the box of what drives net, looking through repeaters.
proc source_box {net} {
  for {set depth 0} {$depth < 50} {incr depth} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $master]} {
        set next [[$inst findITerm A] getNet]
      } else {
        return [$iterm getBBox]
      }
    }
    if {$next eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [$bterm getBBox]
      }
      return NULL
    }
    set net $next
  }
  return NULL
}

# measure each scan input
set total 0.0
set hops 0
set unknown 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set pin [$inst findITerm SCD]
  } elseif {[string match scan_lockup_* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    set pin [$inst findITerm D]
  } else {
    continue
  }
  set net [$pin getNet]
  set box [expr {$net eq "NULL" ? "NULL" : [source_box $net]}]
  if {$box eq "NULL"} {
    incr unknown
    continue
  }
  lassign [centre [$pin getBBox]] x0 y0
  lassign [centre $box] x1 y1
  set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  incr hops
}
puts [format "scan length: %d hops, %.0f um, %.1f um a hop, %d without a source" $hops $total \
  [expr {$hops ? $total / $hops : 0}] $unknown]
if {$unknown} {
  exit 1
}
