# Power of the final layouts against release 1.2

# The power check prices the idle check's dump again, so it shares its
# workload runs.
.PHONY: check-power check-power-1.2
check-power: check-power-dump
	$(CHECK_FLAT_INPUTS) CHECK_TIMER="$(CHECK_TIMER)" scripts/check_power \
	  $(CHECKS_BUILD)/power/rtl.log $(CHECKS_BUILD)/power/netlist.log \
	  $(CHECKS_BUILD)/power/windows.vcd $(CHECKS_BUILD)/power_check

# Release 1.2's baselines: the power check of both revisions on the 1.2
# levels' sign-off outputs, with the 1.1 RTL for the windows.
CHECKS_POWER_R12 = $(CHECKS_BUILD)/power_1_2
check-power-1.2:
	@mkdir -p $(CHECKS_POWER_R12)/revision_a/signoff $(CHECKS_POWER_R12)/revision_b/signoff
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_1_2 $(CHECKS_POWER_R12)/revision_a/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crew_core_1_2 $(CHECKS_POWER_R12)/revision_a/signoff/crew_core
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_b_1_2 $(CHECKS_POWER_R12)/revision_b/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_b_core_1_2 $(CHECKS_POWER_R12)/revision_b/signoff/crew_core
	status=0; \
	$(MAKE) check-power RTL_FILES="$(RTL_1_1_FILES)" CHECK_SIGNOFF=$(CHECKS_POWER_R12)/revision_a/signoff \
	  CHECKS_BUILD=$(CHECKS_POWER_R12)/revision_a || status=1; \
	env CHECK_REVISION=revision_b $(MAKE) check-power RTL_FILES="$(RTL_1_1_FILES)" \
	  CHECK_SIGNOFF=$(CHECKS_POWER_R12)/revision_b/signoff CHECKS_BUILD=$(CHECKS_POWER_R12)/revision_b || status=1; \
	exit $$status
