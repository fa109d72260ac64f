# Flat timing of both levels

set check_name flat_timing
set key_prefix flat_timing/$::env(FLAT_MODE)/$::env(FLAT_CORNER)
set script_dir [file dirname [info script]]
source $script_dir/verdict.tcl
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
source $script_dir/flat_load.tcl
set out $::env(FLAT_OUT)
file mkdir $out

# paths
note "timing $mode at $corner"
foreach {delay kind} {max setup min hold} {
  report_checks -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -format full_clock_expanded > $out/$kind.txt
}
report_check_types -violators > $out/violators.txt
report_clock_latency > $out/latency.txt

# slack
# Setup counts recovery and clock gating checks too, and hold removal.
header
foreach {delay kind} {max setup min hold} {
  set worst [worst_slack -$delay]
  set total [total_negative_slack -$delay]
  set count [sta::endpoint_violation_count $delay]
  judge $kind [format "WNS %.3f ns, TNS %.3f ns, %d ends" $worst $total $count] \
    "0 ns or more" [expr {$worst >= 0}]
}
verdict "$mode at $corner"
