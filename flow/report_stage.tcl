# Stage report

# Reads one saved stage, times it at both corners, and writes the figures of
# the run table, the worst paths and a DEF for the pictures and for sign-off's
# extraction. STAGE names the stage's result, such as 3_6_place_repair_timing,
# and STAGE_PARASITICS how to get its wires: placement, global_routing or
# extraction.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
set out $::env(STAGE_REPORT_DIR)
file mkdir $out
load_design $stage.odb $::env(STAGE_SDC)

# Write the DEF before extraction, which drops the router's patches.
write_def $out/$stage.def
set clocked [expr {[string index $stage 0] >= 4}]
if {$clocked} {
  set_propagated_clock [all_clocks]
}
switch $::env(STAGE_PARASITICS) {
  extraction { extract_parasitics {*}$::env(EXTRACT_ARGS) -ext_model_file $::env(RCX_RULES) }
  global_routing {
    read_guides $::env(RESULTS_DIR)/route.guide
    estimate_parasitics -global_routing
  }
  default { estimate_parasitics -placement }
}
puts "stage report: $stage"

# timing
set figures {}
dict set figures stage $stage
dict set figures setup_wns_ns [format %.3f [worst_slack -max -scene slow]]
dict set figures setup_tns_ns [format %.3f [total_negative_slack -max -scene slow]]
dict set figures hold_wns_slow_ns [format %.3f [worst_slack -min -scene slow]]
dict set figures hold_wns_fast_ns [format %.3f [worst_slack -min -scene fast]]
report_checks -path_delay max -scene slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -format full_clock_expanded > $out/$stage.setup.txt
report_checks -path_delay min -scene fast -group_path_count 10 -endpoint_path_count 1 \
  > $out/$stage.hold.txt

# clock arrivals
# Take the latest rising arrival at every register and SRAM clock pin at the
# slow corner, and the mean arrival of each clock at its registers.
if {$clocked} {
  set latest 0.0
  set sums [dict create]
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set latest [expr {max($latest, $arrival)}]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {[llength $clocks] != 1 || [get_property [get_cells -of_objects $pin] is_macro]} continue
    dict incr sums $clocks.count
    if {![dict exists $sums $clocks.sum]} {
      dict set sums $clocks.sum 0.0
    }
    dict set sums $clocks.sum [expr {[dict get $sums $clocks.sum] + $arrival}]
  }
  dict set figures insertion_max_ns [format %.3f $latest]
  foreach clock {core_clk ctl_clk} {
    if {[dict exists $sums $clock.count]} {
      dict set figures ${clock}_mean_arrival_ns \
        [format %.3f [expr {[dict get $sums $clock.sum] / [dict get $sums $clock.count]}]]
    }
  }
  foreach pin [get_pins -quiet -hierarchical */A_CLK] {
    dict set figures sram_arrival_[string map {.u_macro/A_CLK {}} [get_full_name $pin]]_ns \
      [format %.3f [get_property $pin arrival_max_rise]]
  }
}

# area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
dict set figures cells $cells
dict set figures cell_area_um2 [format %.0f $cell_area]
dict set figures macro_area_um2 [format %.0f $macro_area]
dict set figures core_area_um2 [format %.0f $core_area]
dict set figures utilisation [format %.3f [expr {($cell_area + $macro_area) / $core_area}]]

# write figures
set channel [open $out/$stage.figures w]
dict for {key value} $figures {
  puts $channel "$key $value"
  puts "stage report: $key $value"
}
close $channel
