# Simulator runs of the own checks

CHECK_SIM_THREADS ?= 4

# Run a testbench in four states: $(1) top, $(2) file list, $(3) log, $(4)
# further options. The run ends with exit 1 on $$error or a failed assertion.
define simulate_four_state
set -o pipefail; poppy sim --threads $(CHECK_SIM_THREADS) --build-threads $(CHECK_SIM_THREADS) \
  -DFUNCTIONAL --top $(1) --seed 1 -f $(2) $(4) 2>&1 | tee $(3)
endef
