# Equivalence of each level's last netlist against the RTL

# The checker refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the build folder's real path with its inputs one
# folder below.
EQUIV_BUILD = $(realpath $(ROOT)/build)/equiv
EQUIV_LIBS = $(SYNTH_LIBS)
EQUIV_WALL_S ?= 1800
equiv_comma := ,
equiv_space := $(subst ,, )
equiv_netlist = $(call pd_results,$(1))/6_final.v

# crew_core: one clock; crewkerne: the partitions as black boxes
equiv_boxes_crew_core =
equiv_boxes_crewkerne = crew_core
equiv_clocks_crew_core = clk
equiv_clocks_crewkerne = core_clk, wake_clk

.PHONY: equiv equiv-crew_core equiv-crewkerne
equiv: equiv-crew_core

# Prove one level's final netlist with the scan enable and test mode held
# low and the scan outputs, which the RTL ties low, taken off both sides. At
# the top, the partitions' scan inputs are given the RTL's connections.
# $(1) folder of the run, $(2) level, $(3) final netlist, $(4) RTL files,
# $(5) folder of the level's synthesis.
define equiv_run
@rm -rf $(1) && mkdir -p $(1)/in
taskset -c $(PD_CPUS) gatesyn ref --top $(2) $(addprefix --lib ,$(EQUIV_LIBS)) \
  $(addprefix --blackbox ,$(equiv_boxes_$(2))) --remove-port scan_out \
  -o $(1)/in/ref.v $(4) >$(1)/ref.log 2>&1
sed -z -e 's/,\s*scan_out);/);/' -e 's/\n\s*scan_out,//' -e 's/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
  $(3) >$(1)/net_scan.v
$(if $(equiv_boxes_$(2)),$(TOOLS_DIR)/equiv_scan_pins.py $(1)/net_scan.v $(1)/in/net.v,\
  mv $(1)/net_scan.v $(1)/in/net.v)
cp -r $(5)/stages $(5)/hints $(1)/in/
printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBS)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "control_rule: off" \
  "clock: [$(equiv_clocks_$(2))]" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "hints: ['in/stages', 'in/hints']" \
  "threads: $(PD_THREADS)" \
  "budget_wall_s: $(EQUIV_WALL_S)" \
  "report_json: report.json" \
  "log_file: equiv.log" >$(1)/job.yaml
cd $(1) && taskset -c $(PD_CPUS) eqcheck --config job.yaml
endef

equiv-crew_core equiv-crewkerne: equiv-%: $(PD_BUILD)/%/judge/6_final.figures
	$(call equiv_run,$(EQUIV_BUILD)/$*,$*,$(call equiv_netlist,$*),$(RTL_FILES),$(PD_BUILD)/$*/synth)

# release 1.1's patched partition against the 1.1 RTL, with the hints of the
# 1.1 synthesis
.PHONY: equiv-crew_core-1.1
equiv-crew_core-1.1: $(call r11_results,crew_core)/6_final.odb $(R11_BUILD)/crew_core/synth/netlist.v
	$(call equiv_run,$(EQUIV_BUILD)/crew_core_1.1,crew_core,$(call r11_results,crew_core)/6_final.v,\
	  $(RTL_1_1_FILES),$(R11_BUILD)/crew_core/synth)

# release 1.4: the two-core derivative's final netlists in its build tree,
# the partition against the 1.4 RTL with the hints of the three-core 1.4
# synthesis that it shares, and both tops against the derivative's RTL with
# the hints of their one synthesis
equiv_boxes_crewkerne_2c = crew_core
equiv_clocks_crewkerne_2c = core_clk, wake_clk
EQUIV_1_4_LEVELS = crew_core_2c crewkerne_2c crewkerne_2c_b
.PHONY: equiv-1.4 $(addprefix equiv-1.4-,$(EQUIV_1_4_LEVELS))
equiv-1.4: $(addprefix equiv-1.4-,$(EQUIV_1_4_LEVELS))
$(addprefix equiv-1.4-,$(EQUIV_1_4_LEVELS)): equiv-1.4-%:
	@$(call release_1_4_tree,equiv-1.4-tree-$* EQUIV_BUILD=$(EQUIV_BUILD)/release_1_4)

ifdef RELEASE_1_4_TREE
equiv_1_4_top = $(call r14_final,$(1))/6_final.v
.PHONY: equiv-1.4-tree-crew_core_2c equiv-1.4-tree-crewkerne_2c equiv-1.4-tree-crewkerne_2c_b
equiv-1.4-tree-crew_core_2c: $(C2_FINAL)/6_final.odb
	$(call equiv_run,$(EQUIV_BUILD)/crew_core_2c,crew_core,$(C2_FINAL)/6_final.v,\
	  $(filter-out %/crewkerne_2c.sv,$(RTL_FILES)),$(R13_TREE_BUILD)/crew_core/synth)

define equiv_1_4_top_rule
equiv-1.4-tree-$(1): $(call r14_final,$(1))/6_final.odb
	$$(call equiv_run,$(EQUIV_BUILD)/$(1),crewkerne_2c,$(call equiv_1_4_top,$(1)),$(RTL_FILES),\
	  $(PD_BUILD)/crewkerne_2c/synth)
endef
$(foreach level,crewkerne_2c crewkerne_2c_b,$(eval $(call equiv_1_4_top_rule,$(level))))
endif

# Mutants of release 1.4's tops that no program reaches, each proved to leave
# every output unchanged from reset. Mutant 11 of the two-core top's draw and
# mutant 12 of the three-core top's make core 0's bus port see the end of
# every AHB-Lite transfer, whichever core owns it: the master with that port,
# the other cores' requests free, against the same with the mutant. Both
# sides are synthesized netlists, and their payload registers, which have no
# reset since release 1.4, power up alike (unset_registers: coupled). Against
# the reference model the mutant's netlist fails on ahb_hsize[2], whose
# register synthesis drops as constant while the model's powers up free.
MUTANT_DONE_FILES = $(addprefix $(ROOT)/,rtl_1_4/crew_ahb_master.sv rtl/crew_rr_arbiter.sv rtl/crew_clk_gate.sv \
  rtl/crew_local_regs.sv tb/proofs/crew_ahb_port_pair.sv)

# Prove one such mutant: $(1) its number, $(2) the number of cores.
define equiv_mutant_done
.PHONY: equiv-mutant-$(1)
equiv-mutants: equiv-mutant-$(1)
equiv-mutant-$(1):
	@rm -rf $(EQUIV_BUILD)/mutant_$(1) && mkdir -p $(EQUIV_BUILD)/mutant_$(1)/in
	taskset -c $(PD_CPUS) gatesyn ref --top crew_ahb_port_pair --lib $(firstword $(EQUIV_LIBS)) \
	  -G NUM_CORES=$(2) -G DONE_ANY_OWNER=0 -o $(EQUIV_BUILD)/mutant_$(1)/in/ref.v $(MUTANT_DONE_FILES) \
	  >$(EQUIV_BUILD)/mutant_$(1)/ref.log 2>&1
	taskset -c $(PD_CPUS) gatesyn --top crew_ahb_port_pair --lib $(firstword $(EQUIV_LIBS)) --same-polarity \
	  -G NUM_CORES=$(2) -G DONE_ANY_OWNER=0 -o $(EQUIV_BUILD)/mutant_$(1)/in/gold.v $(MUTANT_DONE_FILES) \
	  >$(EQUIV_BUILD)/mutant_$(1)/gold.log 2>&1
	taskset -c $(PD_CPUS) gatesyn --top crew_ahb_port_pair --lib $(firstword $(EQUIV_LIBS)) --same-polarity \
	  -G NUM_CORES=$(2) -G DONE_ANY_OWNER=1 -o $(EQUIV_BUILD)/mutant_$(1)/in/net.v $(MUTANT_DONE_FILES) \
	  >$(EQUIV_BUILD)/mutant_$(1)/net.log 2>&1
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/gold.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'crew_ahb_port_pair'" \
	  "verilog_design2_top: 'crew_ahb_port_pair'" \
	  "liberty_files: ['$(firstword $(EQUIV_LIBS))']" \
	  "mode: reset" \
	  "reset: {core_rst_n: 0}" \
	  "reset_cycles: 2" \
	  "golden_x: free" \
	  "unset_registers: coupled" \
	  "coarse_cells: false" \
	  "clock: [core_clk]" \
	  "constants: {test_mode: 0}" \
	  "threads: $(PD_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" >$(EQUIV_BUILD)/mutant_$(1)/job.yaml
	cd $(EQUIV_BUILD)/mutant_$(1) && taskset -c $(PD_CPUS) eqcheck --config job.yaml
endef

.PHONY: equiv-mutants
$(eval $(call equiv_mutant_done,11,2))
$(eval $(call equiv_mutant_done,12,3))
