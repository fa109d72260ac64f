# Stage report

# Reads one saved stage, times it at both corners with placement parasitics,
# and writes the figures of the run table, the worst paths and a DEF for the
# pictures. STAGE names the stage's result, such as 3_6_place_repair_timing.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(STAGE)
set out $::env(STAGE_REPORT_DIR)
file mkdir $out
load_design $stage.odb $::env(STAGE_SDC)
estimate_parasitics -placement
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
write_def $out/$stage.def
