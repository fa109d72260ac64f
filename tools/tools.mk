# Synthesis and layout tools

TOOLS_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
SYNTH_SCRIPT = $(TOOLS_DIR)/synth.tcl
LAYOUT_EXE = $(shell command -v laypnr)
LAYOUT_SETTINGS = $(TOOLS_DIR)/layout.mk
PD_THREADS ?= 8
PD_CPUS ?= 0-7

# Synthesize one level with gatesyn: $(1) level.
define synthesize
@echo "synthesis of $(1)"
@mkdir -p $(PD_BUILD)/$(1)/synth
@SYNTH_TOP=$(1) SYNTH_OUT=$(PD_BUILD)/$(1)/synth SYNTH_THREADS=$(PD_THREADS) \
  SYNTH_LIBS="$($(1)_LIBS)" SYNTH_LEFS="$($(1)_LEFS)" SYNTH_FILES="$(RTL_FILES)" \
  SYNTH_KEEP="$($(1)_KEEP)" SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" SYNTH_PARAMETERS="" \
  SYNTH_SDC="$($(1)_SDCS)" SYNTH_SDC_DIR=/opt/signoff \
  taskset -c $(PD_CPUS) gatesyn $(SYNTH_SCRIPT) >$(PD_BUILD)/$(1)/synth/log.txt 2>&1 \
  || { tail -20 $(PD_BUILD)/$(1)/synth/log.txt; exit 1; }
@grep -h "FLOW-040\|cells " $(PD_BUILD)/$(1)/synth/log.txt | head -3
endef

# Map a small cone of gates onto the spare cells alone with gatesyn: $(1)
# the cone's Verilog, $(2) its top module, $(3) a file of the cells that it
# may not use, $(4) the mapped netlist.
define spare_map
taskset -c $(PD_CPUS) gatesyn --top $(2) --lib $(firstword $(SYNTH_LIBS)) \
  $(addprefix --lef ,$(wordlist 1,2,$(SYNTH_LEFS))) `sed 's/^/--dont-use /' $(3)` -o $(4) $(1) \
  >$(4).log 2>&1 || { tail -20 $(4).log; exit 1; }
@grep -h "FLOW-040" $(4).log
endef

# Synthesize one execute copy alone with gatesyn: $(1) release, $(2) its
# crew_exec source.
EXEC_TRIAL_FILES = $(addprefix $(PD_ROOT)/rtl/,crew_pkg.sv crew_alu.sv crew_csa_tree.sv crew_div.sv \
  crew_mul_csa.sv crew_mul_reduce.sv crew_reset_seen.sv)
define exec_trial
@echo "trial synthesis of crew_exec, release $(1)"
@mkdir -p $(PD_BUILD)/exec_trial/$(1)
@SYNTH_OUT=$(PD_BUILD)/exec_trial/$(1) SYNTH_THREADS=$(PD_THREADS) \
  SYNTH_LIBS="$(firstword $(SYNTH_LIBS))" SYNTH_LEFS="$(wordlist 1,2,$(SYNTH_LEFS))" \
  SYNTH_FILES="$(EXEC_TRIAL_FILES) $(2)" SYNTH_SDC="$(crew_core_SDCS)" SYNTH_SDC_DIR=/opt/signoff \
  taskset -c $(PD_CPUS) gatesyn $(TOOLS_DIR)/exec_trial.tcl >$(PD_BUILD)/exec_trial/$(1)/log.txt 2>&1 \
  || { tail -20 $(PD_BUILD)/exec_trial/$(1)/log.txt; exit 1; }
@grep -h "FLOW-040" $(PD_BUILD)/exec_trial/$(1)/log.txt
endef

# Compare release 1.2's execute copy with release 1.3's at the slow corner.
.PHONY: exec-trial
exec-trial:
	$(call exec_trial,1.2,$(PD_ROOT)/rtl/crew_exec.sv)
	$(call exec_trial,1.3,$(PD_ROOT)/rtl_1_3/crew_exec.sv)
