# Simulator and timer runs of the own checks

CHECK_SIM_THREADS ?= 4

# Run a testbench in four states: $(1) top, $(2) file list, $(3) log, $(4)
# further options. The run ends with exit 1 on $$error or a failed assertion.
define simulate_four_state
set -o pipefail; poppy sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
  -DFUNCTIONAL --top $(1) --seed 1 -f $(2) $(4) 2>&1 | tee $(3)
endef

# Run a testbench on netlists, from unknown, with the kit's cell models and
# their timing checks left out: $(1) to $(4) as above.
define simulate_netlist
$(call simulate_four_state,$(1),$(2),$(3),-nospecify $(4))
endef

# Timer of the flat checks. It reads a hierarchy's netlists and parasitics
# by instance, and times 370,000 cells in about half a minute, where the open
# timer takes eight.
CHECK_TIMER = laypnr -exit -no_init -no_splash -threads 4
