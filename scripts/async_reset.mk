# Reset pins in shift mode

.PHONY: check-async-reset

# Hold the final netlists of both levels to ports alone at every flop's and
# latch's reset and set pins while the chains shift. The partition goes
# first, because the top's check takes its reset ports from it.
check-async-reset:
	@mkdir -p $(CHECKS_BUILD)/async_reset
	set -o pipefail; scripts/check_async_resets $(foreach lib,$(SYNTH_LIBS),--liberty $(lib)) \
	  --hold test_mode=1 --hold scan_en=1 $(call check_netlist,crew_core) \
	  $(call check_netlist,crewkerne) 2>&1 | tee $(CHECKS_BUILD)/async_reset/check.log
