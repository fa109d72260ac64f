# Release 1.3 settings of both tops

# Fill each scan chain to exactly its share of the top's flops.
$(call pd_results,crewkerne)/3_1_place_gp_skip_io.odb: export SCAN_SPLIT = exact

# Give the divider a clock root of its own and each channel a clock branch
# of its own.
$(foreach level,crewkerne $(revb_top),$(call pd_results,$(level))/4_1_cts.odb): export CLOCK_DIVIDER_ROOT = 1
$(foreach level,crewkerne $(revb_top),$(call pd_results,$(level))/4_1_cts.odb): export CLOCK_CHANNEL_BRANCHES = channel

pd_place_crewkerne += $(PD_FLOW)/crewkerne/release_1_3.mk
pd_cts_crewkerne += $(PD_FLOW)/crewkerne/release_1_3.mk
pd_cts_$(revb_top) += $(PD_FLOW)/crewkerne/release_1_3.mk
