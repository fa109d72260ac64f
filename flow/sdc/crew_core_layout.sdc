# Partition constraints for the layout flow

# Read the functional constraints, then free the scan enable, so that the
# paths from each flop to the next one's scan input get hold repair. The
# scan enable itself is held still while the clock runs, so it is not timed.
source [file join [file dirname [info script]] crew_core_func.sdc]
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Tap the SRAM clock pins 0.3 ns before the registers, which gives the reads
# that time and the SRAM inputs most of their hold at the fast corner. Until
# the tree is built this stands as ideal latency, and the tree builder then
# builds it. Larger advances lengthened the whole tree instead.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_clock_latency -0.3 [get_pins -hierarchical */A_CLK]
}
