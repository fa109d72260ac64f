# Timing repair after placement

# Revision B repairs setup after detailed placement with this step in place
# of the flow's own, because that one swaps pins and rebuilds cones of logic
# whatever the settings say, even where setup is met. This one takes the
# flow's settings, which swap no pins and rebuild nothing in revision B.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 3_place.sdc
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# repair and legalise
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
estimate_parasitics -placement
puts "place repair: setup [format %.3f [worst_slack -max]] ns"

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
