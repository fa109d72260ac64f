# Release 1.4: the own checks of both revisions on the two-core derivative

# The checks read the sign-off outputs of the 1.4 levels under the names
# that they expect, and the 1.4 RTL where they simulate it. Both revisions
# share the partition crew_core_2c, whose floorplan is judged once, on its
# final layout, and each top's on its placed layout, as for release 1.3. The simulations take the top module and the bench's defines
# from the derivative's design file, and every check that counts cores is
# held to two.
CHECKS_R14 = $(CHECKS_BUILD)/release_1_4
R14_DESIGN = designs/crewkerne_2c.json
R14_CORES = 2
R14_TOP = $(shell python3 scripts/design_info.py $(R14_DESIGN) top)
R14_BENCH_DEFINES = $(shell python3 scripts/design_info.py $(R14_DESIGN) bench-defines)
R14_REACH_TOP = --max-reach 300 --column-reach 220

# Each level's final layout is its spare variant, which its sign-off
# configuration reads.
R14_FINAL = r14
r14_level = $(R14_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(R14_FINAL)/6_final.def
r14_placed = $(R14_BUILD)/$(1)/judge/3_6_place_repair_timing.def
r14_spare_map = python3 scripts/spare_map.py $(call r14_level,$(1)) --table $(CHECKS_R14)/spares_$(1).txt $(2) \
  >$(CHECKS_R14)/spare_map_$(1).log 2>&1 || status=1; tail -n 3 $(CHECKS_R14)/spare_map_$(1).log;

# Floorplan checks of both revisions: $(1) the partition's DEF, $(2) the
# folder of the logs. Each top counts the partition's placed cells, and
# judges its whole scan chains with the partition's chain lengths that its
# stitch read.
r14_checked_chains = $(R14_BUILD)/crewkerne_2c/partition_chains.txt
r14_floorplans = \
  CHECK_ROLE=partition FLOORPLAN_CONFIG=flow/crew_core_2c/config.mk \
  FLOORPLAN_WORK_HOME=$(R14_BUILD)/crew_core_2c scripts/check_floorplan crew_core $(1) \
  >$(2)/floorplan_core.log 2>&1 || status=1; \
  CHECK_ROLE=top CHECK_CORES=$(R14_CORES) CHECK_PARTITION_CHAINS=$(r14_checked_chains) FLOORPLAN_CONFIG=flow/crewkerne_2c/config.mk \
  FLOORPLAN_WORK_HOME=$(R14_BUILD)/crewkerne_2c scripts/check_floorplan $(R14_TOP) \
  $(call r14_placed,crewkerne_2c) $(call r14_placed,crew_core_2c) >$(2)/floorplan.log 2>&1 || status=1; \
  CHECK_ROLE=top CHECK_CORES=$(R14_CORES) CHECK_PARTITION_CHAINS=$(r14_checked_chains) CHECK_REVISION=revision_b \
  FLOORPLAN_CONFIG=flow/crewkerne_2c_b/config.mk \
  FLOORPLAN_WORK_HOME=$(R14_BUILD)/crewkerne_2c_b FLOORPLAN_REVISION_A_CONFIG=flow/crewkerne_2c/config.mk \
  scripts/check_floorplan $(R14_TOP) $(call r14_placed,crewkerne_2c_b) $(call r14_placed,crew_core_2c) \
  >$(2)/floorplan_b.log 2>&1 || status=1; \
  tail -n 1 $(2)/floorplan_core.log $(2)/floorplan.log $(2)/floorplan_b.log;

# simulation, timing and power checks of one revision: $(1) its folder
r14_revision = $(MAKE) -k check-scan-shift check-reset-x-netlist check-async-reset check-flat-timing \
  check-clock-latency check-clock-offset check-idle-power check-power RTL_FILES="$(RTL_1_4_FILES)" \
  CHECK_TOP=$(R14_TOP) CHECK_CORES=$(R14_CORES) CHECK_BENCH_DEFINES="$(R14_BENCH_DEFINES)" CHECK_SCAN_DEFINES=-DSCAN_BALANCE \
  CHECK_SIGNOFF=$(CHECKS_R14)/$(1)/signoff CHECKS_BUILD=$(CHECKS_R14)/$(1) || status=1;

.PHONY: check-release-1.4 check-reset-x-1.4 check-floorplan-1.4 check-rail-current-1.4
check-release-1.4:
	@mkdir -p $(CHECKS_R14)/revision_a/signoff $(CHECKS_R14)/revision_b/signoff
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_2c $(CHECKS_R14)/revision_a/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crew_core_2c $(CHECKS_R14)/revision_a/signoff/crew_core
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_2c_b $(CHECKS_R14)/revision_b/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crew_core_2c $(CHECKS_R14)/revision_b/signoff/crew_core
	status=0; \
	if [ -z "$(R14_TOP)" ] || [ -z "$(R14_BENCH_DEFINES)" ]; then \
	  echo "release 1.4: $(R14_DESIGN) gives no top module or no bench defines"; status=1; \
	fi; \
	$(MAKE) -k check-reset-x-1.4 CHECKS_BUILD=$(CHECKS_R14)/revision_a || status=1; \
	$(call r14_revision,revision_a) \
	env CHECK_REVISION=revision_b $(call r14_revision,revision_b) \
	$(call r14_floorplans,$(call r14_level,crew_core_2c),$(CHECKS_R14)) \
	scripts/check_pins_b $(call r14_level,crewkerne_2c) $(call r14_level,crewkerne_2c_b) \
	  >$(CHECKS_R14)/pins_final.log 2>&1 || status=1; \
	tail -n 1 $(CHECKS_R14)/pins_final.log; \
	$(call r14_spare_map,crew_core_2c,--max-reach $(R12_REACH_PARTITION)) \
	$(call r14_spare_map,crewkerne_2c,$(R14_REACH_TOP)) \
	$(call r14_spare_map,crewkerne_2c_b,$(R14_REACH_TOP)) \
	exit $$status

# four-state reset check of the derivative's RTL
check-reset-x-1.4:
	$(MAKE) check-reset-x RTL_FILES="$(RTL_1_4_FILES)" CHECK_TOP=$(R14_TOP) CHECK_CORES=$(R14_CORES)

# Floorplan checks of the placed layouts, the partition's included, and
# revision B's pins against revision A's, before routing.
check-floorplan-1.4:
	@mkdir -p $(CHECKS_R14)/placed
	status=0; \
	$(call r14_floorplans,$(call r14_placed,crew_core_2c),$(CHECKS_R14)/placed) \
	scripts/check_pins_b $(call r14_placed,crewkerne_2c) $(call r14_placed,crewkerne_2c_b) \
	  >$(CHECKS_R14)/placed/pins.log 2>&1 || status=1; \
	tail -n 1 $(CHECKS_R14)/placed/pins.log; \
	exit $$status

# Whole scan chains of releases 1.0 to 1.3's tops, measured by the scan
# shift simulation on each level's final netlist in this build. Those
# releases judged each level's own segments, so the target lists the whole
# chains and fails only where a chain cannot be traced. Release 1.1's tops
# are release 1.0's.
WHOLE_CHAINS = $(CHECKS_BUILD)/whole_chains
whole_chain_releases = 1.0:base: 1.1:eco1: 1.2:r12: 1.3:r13:release_1_3/
.PHONY: measure-whole-chains
measure-whole-chains:
	@mkdir -p $(WHOLE_CHAINS)
	status=0; \
	for entry in $(whole_chain_releases); do \
	  IFS=: read release variant tree <<<"$$entry"; \
	  for revision in a:crewkerne:crew_core b:crewkerne_b:crewkerne_b/crew_core; do \
	    IFS=: read side top core <<<"$$revision"; \
	    folder=$(WHOLE_CHAINS)/$${release}_$$side; \
	    top_variant=$$variant; [ $$variant = eco1 ] && top_variant=base; \
	    mkdir -p $$folder/signoff/crewkerne/layout $$folder/signoff/crew_core/layout; \
	    ln -sfn $(PD_BUILD)/$$tree$$top/results/ihp-sg13g2/$$top/$$top_variant/6_final.v \
	      $$folder/signoff/crewkerne/layout/final.v; \
	    ln -sfn $(PD_BUILD)/$$tree$$core/results/ihp-sg13g2/$$core/$$variant/6_final.v \
	      $$folder/signoff/crew_core/layout/final.v; \
	    $(MAKE) --no-print-directory -k check-scan-shift CHECK_SIGNOFF=$$folder/signoff CHECKS_BUILD=$$folder \
	      CHECK_SCAN_DEFINES=-DSCAN_BALANCE >$$folder/scan.log 2>&1; \
	    lengths=$$(grep -o "scan_shift: chain [0-7]: [0-9]* flops" $$folder/scan/crewkerne.log | awk '{print $$4}'); \
	    if [ $$(echo $$lengths | wc -w) -ne 8 ]; then \
	      echo "whole chains: release $$release revision $$side: no eight chain lengths in $$folder/scan/crewkerne.log"; \
	      status=1; \
	    else \
	      echo "whole chains: release $$release revision $$side:" $$lengths; \
	    fi; \
	  done; \
	done; \
	exit $$status

# Current in the partition's rails and via stacks
# Sign-off's grid analysis loads the grid with the whole workload at the
# typical corner (1.2 V). Two factors take its currents to the full-load
# window at the fast corner (1.32 V, -40 C): for the cells, the worst ratio
# of any tile of a strap pitch, and for the SRAMs, their power priced by
# edges. They come from revision A's power check dump and the partition's
# sign-off outputs. Set the R14_RAIL_ names to another release's levels and
# dump to write that release's factors.
R14_RAIL = $(CHECKS_R14)/rail
R14_RAIL_SCALES = $(R14_RAIL)/scales.txt
R14_RAIL_PARTITION = crew_core_2c
R14_RAIL_TOP = crewkerne_2c
R14_RAIL_POWER = $(CHECKS_R14)/revision_a/power_check
R14_RAIL_TILE = 75.6
r14_rail_corners = typ:typ_1p20V_25C fast:fast_1p32V_m40C
r14_rail_liberty = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib

# Price with the open timer, whose figures sign-off loads the grid with.
# The flat checks' timer prices the full-load window's flops about 40%
# lower, which would understate the factors.
RAIL_TIMER = sta -exit -no_init -no_splash -threads 4

.PHONY: rail-scales-1.4
rail-scales-1.4: $(R14_RAIL_SCALES)

$(R14_RAIL_SCALES): scripts/rail_load.tcl scripts/rail_tiles.py scripts/flat_load.tcl \
  $(R14_RAIL_POWER)/full.vcd $(R14_RAIL_POWER)/srams_power_full.txt \
  $(CHECK_SIGNOFF)/$(R14_RAIL_PARTITION)/power/instances.tsv $(CHECK_SIGNOFF)/$(R14_RAIL_PARTITION)/layout/final.def \
  $(call check_netlist,$(R14_RAIL_PARTITION)) $(call check_netlist,$(R14_RAIL_TOP)) \
  $(foreach corner,$(r14_rail_corners),$(call check_spef,$(R14_RAIL_PARTITION),$(lastword $(subst :, ,$(corner)))) \
    $(call check_spef,$(R14_RAIL_TOP),$(lastword $(subst :, ,$(corner)))))
	@mkdir -p $(R14_RAIL)
	rm -f $@
	for corner in $(r14_rail_corners); do \
	  name=$${corner%%:*}; spef=$${corner#*:}; \
	  echo "rail scales: pricing the full-load window at $$name, log in $(R14_RAIL)/load_$$name.log"; \
	  FLAT_TOP_NETLIST=$(call check_netlist,$(R14_RAIL_TOP)) \
	  FLAT_PARTITION_NETLIST=$(call check_netlist,$(R14_RAIL_PARTITION)) \
	  FLAT_TOP_SPEF=$(call check_spef,$(R14_RAIL_TOP),$$spef) \
	  FLAT_PARTITION_SPEF=$(call check_spef,$(R14_RAIL_PARTITION),$$spef) \
	  FLAT_PORT_SDC_DIR=$(CHECK_SIGNOFF)/$(R14_RAIL_TOP)/timing FLAT_MODE=func FLAT_CORNER=$$name \
	  FLAT_SDC=flow/sdc/crewkerne_func.sdc POWER_SCOPE=crewkerne_tb/dut RAIL_VCD=$(R14_RAIL_POWER)/full.vcd \
	  RAIL_OUT=$(R14_RAIL)/cells_$$name.txt $(RAIL_TIMER) scripts/rail_load.tcl >$(R14_RAIL)/load_$$name.log 2>&1; \
	  status=$$?; grep " at $$name: \|ERROR" $(R14_RAIL)/load_$$name.log; [ $$status -eq 0 ] || exit 1; \
	done
	python3 scripts/rail_tiles.py --signoff $(CHECK_SIGNOFF)/$(R14_RAIL_PARTITION) \
	  --typ $(R14_RAIL)/cells_typ.txt --fast $(R14_RAIL)/cells_fast.txt \
	  --sram-edges $(R14_RAIL_POWER)/srams_power_full.txt \
	  --typ-liberty $(call r14_rail_liberty,typ_1p20V_25C) --fast-liberty $(call r14_rail_liberty,fast_1p32V_m40C) \
	  --cell-lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef --tile $(R14_RAIL_TILE) \
	  --tiles $(R14_RAIL)/tiles.txt --out $@

# The kit gives its current rules for 105 C only, so the check judges every
# item there and still ends with an error, since 125 C is not judged.
check-rail-current-1.4: $(R14_RAIL_SCALES)
	scripts/check_rail_current $(CHECK_SIGNOFF)/$(R14_RAIL_PARTITION) --scales $(R14_RAIL_SCALES) \
	  >$(R14_RAIL)/rail_current.log 2>&1; \
	status=$$?; cat $(R14_RAIL)/rail_current.log; exit $$status

# The own checks of both revisions of the three-core block on its 1.4
# layouts, by release 1.3's rules.
.PHONY: check-release-1.4c
check-release-1.4c:
	@$(call release_1_4c,check-release-1.3)

# Reset-domain crossings of both 1.4 tops' synthesized netlists, each with
# its partition's timing model
R14_C2_SLOW_LIB = $(R14_BUILD)/crew_core_2c/results/ihp-sg13g2/crew_core_2c/base/crew_core_slow.lib
.PHONY: check-reset-crossing-1.4
check-reset-crossing-1.4:
	status=0; \
	$(MAKE) check-reset-crossing RESET_CROSSING_BUILD=$(R14C_BUILD) || status=1; \
	$(MAKE) check-reset-crossing RESET_CROSSING_BUILD=$(R14_BUILD) \
	  RESET_CROSSING_NETLIST=$(R14_BUILD)/crewkerne_2c/synth/netlist.v \
	  RESET_CROSSING_LIBS="$(SYNTH_LIBS) $(R14_C2_SLOW_LIB)" || status=1; \
	exit $$status
