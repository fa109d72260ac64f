# Repair after the clock tree

# Read the constraints again with the tree built, so that every port budget
# counts from its clock's mean arrival at the registers. The flow no longer
# knows the constraint file by its own name at this step.
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair and legalise
repair_timing_helper
detailed_placement
estimate_parasitics -placement
puts "post tree: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
