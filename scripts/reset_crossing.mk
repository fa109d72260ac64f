# Reset domain crossings in functional mode

.PHONY: check-reset-crossing

# Judge the top's synthesized netlist of one build tree, with the partition
# as a black box from its own timing model. Point RESET_CROSSING_BUILD at a
# release's tree (build/pd/release_1_3, build/pd/release_1_4_3c) to judge it.
RESET_CROSSING_BUILD ?= $(PD_BUILD)
RESET_CROSSING_NAME ?= $(notdir $(RESET_CROSSING_BUILD))
RESET_CROSSING_NETLIST ?= $(RESET_CROSSING_BUILD)/crewkerne/synth/netlist.v
RESET_CROSSING_LIBS ?= $(SYNTH_LIBS) \
  $(RESET_CROSSING_BUILD)/crew_core/results/ihp-sg13g2/crew_core/base/crew_core_slow.lib
RESET_CROSSING_LOG = $(CHECKS_BUILD)/reset_crossing/$(RESET_CROSSING_NAME).log

# The partition's timing model has no recovery check on rst_n, so its reset
# pin is named here.
check-reset-crossing:
	@mkdir -p $(dir $(RESET_CROSSING_LOG))
	set -o pipefail; scripts/check_reset_crossing $(foreach lib,$(RESET_CROSSING_LIBS),--liberty $(lib)) \
	  --hold test_mode=0 --hold scan_en=0 --reset-pin crew_core/rst_n=0 \
	  $(RESET_CROSSING_NETLIST) 2>&1 | tee $(RESET_CROSSING_LOG)
