# Partition views

# Writes the abstract and the timing view of one corner from a saved stage.
# The constraints come without their driving cells, because the timing model
# would count the port's driver into every arc.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_SOURCE)
set corner $::env(CORNERS)
set constraints [open $::env(RESULTS_DIR)/$stage.sdc]
set views [open $::env(RESULTS_DIR)/views_$corner.sdc w]
foreach line [split [read $constraints] \n] {
  if {![string match "set_driving_cell*" $line]} {
    puts $views $line
  }
}
close $constraints
close $views
load_design $stage.odb views_$corner.sdc

# Take the corner's wires from sign-off's extraction where VIEW_PARASITICS
# names it, with maximum RC at the slow corner and minimum RC at the fast one.
# The flow's own extraction reads the partition's clock tree faster at every
# corner, so its fast view asks up to 0.09 ns less hold at the inputs than
# sign-off's parasitics do, which hides hold misses at the top.
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) ne ""} {
  set spef [glob -nocomplain $::env(VIEW_PARASITICS)/${corner}_*.spef]
  if {[llength $spef] != 1} {
    utl::error FLW 931 "views: [llength $spef] $corner parasitics files in $::env(VIEW_PARASITICS), expected 1"
  }
  read_spef [lindex $spef 0]
  puts "views: $corner wires from [lindex $spef 0]"
} elseif {[string match 6_* $stage]} {
  utl::warn FLW 932 "views: no sign-off parasitics given (VIEW_PARASITICS), so the $corner view takes the flow's extraction"
  extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES)
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# Count from the partition's clock pin, as the top's tree will reach it.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
set abstract $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $abstract

# Drop the TopMetal1 blockage from the abstract. Only the supply straps, which
# are the block's pins, lie on TopMetal1, and the top's straps of the same
# nets must land on them.
set handle [open $abstract]
set lines [split [read $handle] \n]
close $handle
set kept {}
set in_blockage 0
set skipping 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_blockage 1
  } elseif {$in_blockage && [regexp {^\s*END\s*$} $line]} {
    set in_blockage 0
    set skipping 0
  } elseif {$in_blockage && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    set skipping [expr {$layer eq "TopMetal1"}]
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set handle [open $abstract w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "views: $corner from $stage"
