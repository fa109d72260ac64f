# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
puts "synthesis: $top into $out"

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}
set_thread_count $::env(SYNTH_THREADS)

# Bar scan flops, so that the scan step swaps every flop alike, and bar the
# clock gate without a test enable.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp
  sg13g2_decap_* sg13g2_fill_* sg13g2_dlygate*}

# sources
set parameters {}
foreach assignment $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $assignment
}
set boxes {}
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $module
}
read_rtl -top $top {*}$parameters {*}$boxes $::env(SYNTH_FILES)

# Keep these modules whole and apart, so that the two execute copies share no
# logic and the clock cells keep a name that the constraints can find.
if {[llength $::env(SYNTH_KEEP)]} {
  set_keep_hierarchy -ports {*}$::env(SYNTH_KEEP)
}

# registers
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates
# The inferred gates get the test-enable cell, whose SCE pin the scan step
# joins to test_mode. Eight registers at most stay within the kit's fan-out.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 4 -max_bits 8

# constraints
foreach sdc $::env(SYNTH_SDC) {
  read_sdc -read_dir $::env(SYNTH_SDC_DIR) $sdc
}

# build
file mkdir $out
synthesize -stages $out/stages
write_hints $out/hints
write_netlist $out/netlist.v

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
report_cell_usage -flat > $out/cells_flat.txt
report_checks -path_count 20 > $out/paths.txt
write_register_record $out/registers.tsv
puts "synthesis: done, [file join $out netlist.v]"
