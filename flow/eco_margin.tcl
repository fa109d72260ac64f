# Timing repair of a level with spares, to a setup margin

# Times the layout with sign-off's extraction of it, and where setup is under
# ECO_SETUP_MARGIN or hold under ECO_HOLD_MARGIN, repairs it. Cells that
# repair resizes stay in their places, and every cell but the new ones is
# locked while the new ones are legalised, so the spares keep their sites.
source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_lib.tcl
load_design 6_1_spares.odb 6_1_spares.sdc
set_propagated_clock [all_clocks]
eco_read_parasitics $::env(ECO_PARASITICS)

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set before [eco_slacks]
puts "eco margin: setup and hold, slow then fast, before, by sign-off's extraction: [lmap slack $before {format %.3f $slack}]"
puts "eco margin: setup margin $setup_margin ns, hold margin $hold_margin ns"

set block [ord::get_db_block]
set setup [tcl::mathfunc::min [lindex $before 0] [lindex $before 2]]
set hold [tcl::mathfunc::min [lindex $before 1] [lindex $before 3]]
if {$setup < $setup_margin || $hold < $hold_margin} {
  # Note each cell's master and place, to find what repair changes.
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  # repair
  remove_fillers
  global_route -start_incremental
  set ::env(SETUP_SLACK_MARGIN) $setup_margin
  set ::env(HOLD_SLACK_MARGIN) $hold_margin
  repair_timing_helper
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[dict exists $cells [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco margin: after repair, new wires estimated: [lmap slack [eco_slacks] {format %.3f $slack}]"

  # Unroute every net of a cell that is new or resized.
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells [$inst getName]] && [dict get $cells [$inst getName]] eq $now} continue
    incr changed
    puts "eco margin: [$inst getName] [lindex $now 0]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "eco margin: $changed cells new or resized"
  eco_route_again $touched
  filler_placement $::env(FILL_CELLS)
  global_connect
  extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
  puts "eco margin: after, by the flow's extraction: [lmap slack [eco_slacks] {format %.3f $slack}]"
} else {
  puts "eco margin: nothing to repair"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
