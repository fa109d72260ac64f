# Simulator runs of the top-level testbench

BENCH_RUNS = isa stores workload faults rollback fatal bus load irq_wfi resets reset_random
BENCH_BUILD ?= build/tb/poppy
BENCH_THREADS ?= 4
BENCH_PERIOD_NS = 7.843
BENCH_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_1P_512x16_c2_bm_bist.v \
  RM_IHPSG13_1P_256x64_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)

# The random-state run starts every flop and memory of the design from a drawn value
bench_options_reset_random = --two-state=random:7 --two-state-module crewkerne

.PHONY: sim-bench
sim-bench: $(addprefix sim-bench-,$(BENCH_RUNS))

# Run one testbench run in four states; it passes when its last line is BENCH PASS
sim-bench-%:
	@mkdir -p $(BENCH_BUILD)
	set -o pipefail; poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
	  --cache $(BENCH_BUILD)/cache -DFUNCTIONAL --top crewkerne_tb --seed 1 $(bench_options_$*) \
	  $(RTL_FILES) $(BENCH_SRAM_MODELS) tb/cells/sg13g2_slgcp_1.v -f tb/files.f \
	  +test=$* +period_ns=$(BENCH_PERIOD_NS) 2>&1 | tee $(BENCH_BUILD)/$*.log
	@tail -1 $(BENCH_BUILD)/$*.log | grep -qx "BENCH PASS"
