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
