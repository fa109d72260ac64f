# Procedures of the repair and the ECOs on a routed layout

# Read sign-off's parasitics of each corner from a folder of a sign-off run
# on this layout: the slow corner with its maximum RC and the fast corner
# with its minimum RC.
proc eco_read_parasitics {folder} {
  foreach scene {slow fast} {
    set spef [glob -nocomplain $folder/${scene}_*.spef]
    if {[llength $spef] != 1} {
      utl::error FLW 921 "eco: [llength $spef] $scene parasitics files in $folder, expected 1"
    }
    read_spef -corner $scene [lindex $spef 0]
    puts "eco: $scene corner from [lindex $spef 0]"
  }
}

# worst setup and hold, slow then fast
proc eco_slacks {} {
  set slacks {}
  foreach scene {slow fast} {
    lappend slacks [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
  }
  return $slacks
}

# Route the touched nets again, a dict of names and nets: drop their wires,
# close the incremental global route and route them in detail, then repair
# the antennas that the new wires break.
proc eco_route_again {touched} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
}
