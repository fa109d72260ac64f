# Own checks of the layout, scan, clocks and power

CHECKS_BUILD = $(ROOT)/build/checks
check_placed_def = $(PD_BUILD)/$(1)/judge/3_6_place_repair_timing.def

.PHONY: check-floorplan check-floorplan-crew_core check-floorplan-crewkerne

# floorplan and scan targets of each placed level
check-floorplan: check-floorplan-crew_core check-floorplan-crewkerne

check-floorplan-crew_core: $(PD_BUILD)/crew_core/judge/3_6_place_repair_timing.figures
	@mkdir -p $(CHECKS_BUILD)/crew_core
	set -o pipefail; scripts/check_floorplan crew_core $(call check_placed_def,crew_core) \
	  2>&1 | tee $(CHECKS_BUILD)/crew_core/floorplan.log

check-floorplan-crewkerne: $(PD_BUILD)/crewkerne/judge/3_6_place_repair_timing.figures
	@mkdir -p $(CHECKS_BUILD)/crewkerne
	set -o pipefail; scripts/check_floorplan crewkerne $(call check_placed_def,crewkerne) \
	  $(call check_placed_def,crew_core) 2>&1 | tee $(CHECKS_BUILD)/crewkerne/floorplan.log
