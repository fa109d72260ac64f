# Timing repair on the routed layout

# Reads the routed and filled layout, times it, and where setup or hold still
# fails, repairs it, reroutes only the nets whose cells changed, and fills
# again. The result is the stage that the final report and the GDS are made
# from.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_lib.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# read parasitics
# Where ECO_PARASITICS names the parasitics folder of a sign-off run on this
# layout, time each corner with sign-off's own extraction, at the slow corner
# with its maximum RC and at the fast corner with its minimum RC. The flow's
# nominal extraction read 0.24 to 0.28 ns more setup slack at the slow corner.
set wires "the flow's extraction"
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  eco_read_parasitics $::env(ECO_PARASITICS)
  set wires "sign-off's extraction"
} else {
  utl::warn FLW 922 "eco: no sign-off parasitics given (ECO_PARASITICS), so the repair reads the flow's extraction"
  extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
}

set before [eco_slacks]
puts "eco: setup and hold, slow then fast, before, by $wires: [lmap slack $before {format %.3f $slack}]"

# Repair where any slack is negative, or where hold is under ECO_HOLD_MARGIN,
# the hold that a level keeps in hand for timing at the level above.
set hold_margin 0.0
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  set hold_margin $::env(ECO_HOLD_MARGIN)
}
set hold_before [tcl::mathfunc::min [lindex $before 1] [lindex $before 3]]
set block [ord::get_db_block]
if {[tcl::mathfunc::min {*}$before] < 0 || $hold_before < $hold_margin} {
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
  puts "eco: after repair, by $wires and new wires estimated: [lmap slack [eco_slacks] {format %.3f $slack}]"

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
  eco_route_again $touched
  filler_placement $::env(FILL_CELLS)
  global_connect

  # The rerouted layout has no sign-off extraction yet, so it is timed by the
  # flow's own, which reads the slow corner more kindly.
  extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
  puts "eco: after, by the flow's extraction: [lmap slack [eco_slacks] {format %.3f $slack}]"
} else {
  puts "eco: nothing to repair"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
