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

# four-state reset check
# The kit's SRAM models hold unknown words until written, as the macros do.
include $(ROOT)/tools/checks.mk
CHECK_SRAM_MODELS = $(foreach size,512x64_c2 512x16_c2 256x64_c2,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_bm_bist.v) \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

.PHONY: check-reset-x
check-reset-x:
	@mkdir -p $(CHECKS_BUILD)/reset_x
	@printf '%s\n' $(RTL_FILES) tb/cells/sg13g2_slgcp_1.v $(CHECK_SRAM_MODELS) \
	  scripts/reset_x_tb.sv >$(CHECKS_BUILD)/reset_x/files.f
	$(call simulate_four_state,reset_x_tb,$(CHECKS_BUILD)/reset_x/files.f,$(CHECKS_BUILD)/reset_x/rtl.log)
