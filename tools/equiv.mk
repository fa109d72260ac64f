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
equiv-crew_core equiv-crewkerne: equiv-%: $(PD_BUILD)/%/judge/6_final.figures
	@rm -rf $(EQUIV_BUILD)/$* && mkdir -p $(EQUIV_BUILD)/$*/in
	taskset -c $(PD_CPUS) gatesyn ref --top $* $(addprefix --lib ,$(EQUIV_LIBS)) \
	  $(addprefix --blackbox ,$(equiv_boxes_$*)) --remove-port scan_out \
	  -o $(EQUIV_BUILD)/$*/in/ref.v $(RTL_FILES) >$(EQUIV_BUILD)/$*/ref.log 2>&1
	sed -z -e 's/,\s*scan_out);/);/' -e 's/\n\s*scan_out,//' -e 's/\n output \[7:0\] scan_out;/\n wire [7:0] scan_out;/' \
	  $(call equiv_netlist,$*) >$(EQUIV_BUILD)/$*/net_scan.v
	$(if $(equiv_boxes_$*),$(TOOLS_DIR)/equiv_scan_pins.py $(EQUIV_BUILD)/$*/net_scan.v $(EQUIV_BUILD)/$*/in/net.v,\
	  mv $(EQUIV_BUILD)/$*/net_scan.v $(EQUIV_BUILD)/$*/in/net.v)
	cp -r $(PD_BUILD)/$*/synth/stages $(PD_BUILD)/$*/synth/hints $(EQUIV_BUILD)/$*/in/
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$*'" \
	  "verilog_design2_top: '$*'" \
	  "liberty_files: [$(subst $(equiv_space),$(equiv_comma) ,$(strip $(EQUIV_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "control_rule: off" \
	  "clock: [$(equiv_clocks_$*)]" \
	  "constants: {scan_en: 0, test_mode: 0}" \
	  "hints: ['in/stages', 'in/hints']" \
	  "threads: $(PD_THREADS)" \
	  "budget_wall_s: $(EQUIV_WALL_S)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" >$(EQUIV_BUILD)/$*/job.yaml
	cd $(EQUIV_BUILD)/$* && taskset -c $(PD_CPUS) eqcheck --config job.yaml
