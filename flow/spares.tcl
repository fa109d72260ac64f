# Spare cells on a routed level

source $::env(SCRIPTS_DIR)/load.tcl
source [file dirname [info script]]/eco_lib.tcl
load_design 6_0_start.odb 6_0_start.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set spares {}
set tie_nets [dict create]

# fill by row
set fill_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
  lassign [$inst getLocation] x y
  dict lappend fill_by_row $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}

# Put a spare where the plan says, taking out the fill under it. A site
# that fill or the space freed by an earlier spare does not cover all
# through is an error.
proc spare_place {name master_name x y orient} {
  global block spares fill_by_row
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 961 "spares: no cell $master_name"
  }
  set right [expr {$x + [$master getWidth]}]
  set kept {}
  set covered 0
  foreach fill [expr {[dict exists $fill_by_row $y] ? [dict get $fill_by_row $y] : {}}] {
    lassign $fill left fill_right inst
    if {$fill_right <= $x || $left >= $right} {
      lappend kept $fill
      continue
    }
    incr covered [expr {min($fill_right, $right) - max($left, $x)}]
    if {$inst ne ""} {
      odb::dbInst_destroy $inst
    }
    # The part of a fill cell beyond the spare stays free for the next.
    if {$left < $x} {
      lappend kept [list $left $x ""]
    }
    if {$fill_right > $right} {
      lappend kept [list $right $fill_right ""]
    }
  }
  if {$covered != $right - $x} {
    utl::error FLW 962 "spares: the site of $name at $x $y is not all fill"
  }
  dict set fill_by_row $y $kept
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend spares $inst
}

# Tie a cluster's inputs to one of its tie cells.
proc spare_tie {net_name tie pins} {
  global block tie_nets
  set net [odb::dbNet_create $block $net_name]
  [[$block findInst $tie] findITerm L_LO] connect $net
  foreach {inst pin} $pins {
    [[$block findInst $inst] findITerm $pin] connect $net
  }
  dict set tie_nets $net_name $net
}

# timing before
if {[info exists ::env(ECO_PARASITICS)] && $::env(ECO_PARASITICS) ne ""} {
  eco_read_parasitics $::env(ECO_PARASITICS)
  puts "spares: setup and hold, slow then fast, before, by sign-off's extraction: [lmap slack [eco_slacks] {format %.3f $slack}]"
}

# released placement
set released [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set released [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName] \
    [$inst getOrient] {*}[$inst getLocation]]
}

# spares and their ties
global_route -start_incremental
source $::env(SPARE_PLAN)
global_connect
foreach inst $spares {
  $inst setDoNotTouch 1
}
puts "spares: [llength $spares] cells placed, [dict size $tie_nets] tie nets"
check_placement -verbose

# Route the ties alone, then fill the gaps that the spares left.
eco_route_again $tie_nets
filler_placement -prefix SPARE_FILLER_ $::env(FILL_CELLS)
global_connect

# Stop if routing or repair changed a released cell.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} continue
  set now [list [$inst getPlacementStatus] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  if {$now ne [dict get $released $name]} {
    utl::error FLW 963 "spares: released cell $name changed: [dict get $released $name] became $now"
  }
  dict unset released $name
}
if {[dict size $released] > 0} {
  utl::error FLW 964 "spares: [dict size $released] released cells removed: [lrange [dict keys $released] 0 9]"
}
puts "spares: every released cell in place"

extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
puts "spares: setup and hold, slow then fast, after, by the flow's extraction: [lmap slack [eco_slacks] {format %.3f $slack}]"

orfs_write_db $::env(RESULTS_DIR)/$::env(SPARE_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(SPARE_OUT).sdc
write_def $::env(RESULTS_DIR)/$::env(SPARE_OUT).def
