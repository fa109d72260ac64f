# Timing repair on the routed layout

# Reads the routed and filled layout, times it with extracted wires, and
# where setup or hold still fails, repairs it, reroutes only the nets whose
# cells changed, and fills again. The result is the stage that the final
# report and the GDS are made from.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)

proc eco_slacks {} {
  set slacks {}
  foreach scene {slow fast} {
    lappend slacks [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]
  }
  return $slacks
}
set before [eco_slacks]
puts "eco: setup and hold, slow then fast, before: [lmap slack $before {format %.3f $slack}]"

set block [ord::get_db_block]
if {[tcl::mathfunc::min {*}$before] < 0} {
  # Note each cell's master and place, to find what repair changes.
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # repair
  remove_fillers
  global_route -start_incremental
  repair_timing_helper
  detailed_placement

  # Unroute every net of a cell that is new, resized or moved.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets to route again"
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1]
  detailed_route {*}$route_args

  # Repair antennas on the new wires.
  for {set round 0} {$round < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [check_antennas]} {incr round} {
    repair_antennas
    detailed_route {*}$route_args
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
  puts "eco: after: [lmap slack [eco_slacks] {format %.3f $slack}]"
} else {
  puts "eco: nothing to repair"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
