# Own checks of the layout, scan, clocks and power

CHECKS_BUILD = $(ROOT)/build/checks
include $(ROOT)/tools/checks.mk

# inputs
# The final netlists and each corner's parasitics are the ones that sign-off
# writes for each level.
CHECK_SIGNOFF = $(ROOT)/build/signoff
check_placed_def = $(PD_BUILD)/$(1)/judge/3_6_place_repair_timing.def
check_netlist = $(CHECK_SIGNOFF)/$(1)/layout/final.v
check_spef = $(CHECK_SIGNOFF)/$(1)/parasitics/$(2).spef
CHECK_FLAT_INPUTS = FLAT_TOP_NETLIST=$(call check_netlist,crewkerne) \
  FLAT_PARTITION_NETLIST=$(call check_netlist,crew_core) \
  $(foreach corner,slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C,\
    FLAT_TOP_SPEF_$(firstword $(subst :, ,$(corner)))=$(call check_spef,crewkerne,$(lastword $(subst :, ,$(corner)))) \
    FLAT_PARTITION_SPEF_$(firstword $(subst :, ,$(corner)))=$(call check_spef,crew_core,$(lastword $(subst :, ,$(corner))))) \
  FLAT_PORT_SDC_DIR=$(CHECK_SIGNOFF)/crewkerne/timing
CHECK_KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECK_SRAM_MODELS = $(foreach size,512x64_c2 512x16_c2 256x64_c2,\
  $(CHECK_KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_bm_bist.v) \
  $(CHECK_KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
CHECK_CELL_MODELS = $(CHECK_KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(CHECK_KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v
CHECK_NETLISTS = $(call check_netlist,crewkerne) $(call check_netlist,crew_core)

# design under check
# The simulated benches take the top module and its core count from these,
# and the workload bench its own defines.
CHECK_TOP = crewkerne
CHECK_CORES = 3
CHECK_BENCH_DEFINES =
CHECK_DEFINES = -DCHECK_TOP=$(CHECK_TOP) -DCHECK_CORES=$(CHECK_CORES)
# Release 1.4 judges whole scan chains, scan_in to scan_out, within one flop
# of each other; earlier releases judged each level's own segments.
CHECK_SCAN_DEFINES ?=

# Write a simulation file list: $(1) list, $(2) files.
define check_file_list
@mkdir -p $(dir $(1))
@printf '%s\n' $(2) >$(1)
endef

.PHONY: check-floorplan check-floorplan-crew_core check-floorplan-crewkerne check-floorplan-b check-routed \
  check-routed-crew_core check-routed-crewkerne check-routed-crewkerne_b_core check-routed-crewkerne_b \
  check-pins-b check-revision-b check-reset-x \
  check-reset-x-netlist check-scan-shift check-flat-timing check-clock-latency \
  check-clock-offset check-idle-power check-layout-own

# floorplan and scan targets of each placed level
check-floorplan: check-floorplan-crew_core check-floorplan-crewkerne

check-floorplan-crew_core: $(PD_BUILD)/crew_core/judge/3_6_place_repair_timing.figures
	@mkdir -p $(CHECKS_BUILD)/crew_core
	set -o pipefail; CHECK_ROLE=partition scripts/check_floorplan crew_core $(call check_placed_def,crew_core) \
	  2>&1 | tee $(CHECKS_BUILD)/crew_core/floorplan.log

check-floorplan-crewkerne: $(PD_BUILD)/crewkerne/judge/3_6_place_repair_timing.figures
	@mkdir -p $(CHECKS_BUILD)/crewkerne
	set -o pipefail; CHECK_ROLE=top scripts/check_floorplan crewkerne $(call check_placed_def,crewkerne) \
	  $(call check_placed_def,crew_core) 2>&1 | tee $(CHECKS_BUILD)/crewkerne/floorplan.log

# revision B's placed levels, under their own flow settings
check-floorplan-b: $(PD_BUILD)/crewkerne_b/crew_core/judge/3_6_place_repair_timing.figures \
  $(PD_BUILD)/crewkerne_b/judge/3_6_place_repair_timing.figures
	@mkdir -p $(CHECKS_BUILD)/crewkerne_b
	set -o pipefail; CHECK_ROLE=partition CHECK_REVISION=revision_b \
	  FLOORPLAN_CONFIG=flow/crewkerne_b/crew_core/config.mk \
	  scripts/check_floorplan crew_core $(call check_placed_def,crewkerne_b/crew_core) \
	  2>&1 | tee $(CHECKS_BUILD)/crewkerne_b/floorplan_core.log
	set -o pipefail; CHECK_ROLE=top CHECK_REVISION=revision_b FLOORPLAN_CONFIG=flow/crewkerne_b/config.mk \
	  FLOORPLAN_WORK_HOME=$(PD_BUILD)/crewkerne_b \
	  scripts/check_floorplan crewkerne $(call check_placed_def,crewkerne_b) \
	  $(call check_placed_def,crewkerne_b/crew_core) 2>&1 | tee $(CHECKS_BUILD)/crewkerne_b/floorplan.log

# router violations and slack of each routed level of both revisions
check-routed: check-routed-crew_core check-routed-crewkerne check-routed-crewkerne_b_core \
  check-routed-crewkerne_b

# Judge one routed level: $(1) name of the check and of its pending keys,
# $(2) the level's folder in the build.
define check_routed_level
check-routed-$(1): $(PD_BUILD)/$(2)/judge/5_3_fillcell.figures
	@mkdir -p $(CHECKS_BUILD)/$(1)
	set -o pipefail; scripts/check_routed $(1) $$< \
	  $(PD_BUILD)/$(2)/reports/ihp-sg13g2/$(2)/base/5_route_drc.rpt 2>&1 | tee $(CHECKS_BUILD)/$(1)/routed.log
endef
$(eval $(call check_routed_level,crew_core,crew_core))
$(eval $(call check_routed_level,crewkerne,crewkerne))
$(eval $(call check_routed_level,crewkerne_b_core,crewkerne_b/crew_core))
$(eval $(call check_routed_level,crewkerne_b,crewkerne_b))

# Revision B's top is judged after routing only for this check.
$(eval $(call pd_judge,crewkerne_b,5_3_fillcell,5_route.sdc,extraction))

# revision B's pins against revision A's, placed and final
check-pins-b: $(PD_BUILD)/crewkerne/judge/3_6_place_repair_timing.figures \
  $(PD_BUILD)/crewkerne_b/judge/3_6_place_repair_timing.figures \
  $(call pd_results,crewkerne)/6_final.odb $(call pd_results,crewkerne_b)/6_final.odb
	@mkdir -p $(CHECKS_BUILD)/crewkerne_b
	set -o pipefail; scripts/check_pins_b $(call check_placed_def,crewkerne) \
	  $(call check_placed_def,crewkerne_b) 2>&1 | tee $(CHECKS_BUILD)/crewkerne_b/pins_placed.log
	set -o pipefail; scripts/check_pins_b $(call pd_results,crewkerne)/6_final.def \
	  $(call pd_results,crewkerne_b)/6_final.def 2>&1 | tee $(CHECKS_BUILD)/crewkerne_b/pins_final.log

# four-state reset check
# The kit's SRAM models hold unknown words until written, as the macros do.
check-reset-x:
	$(call check_file_list,$(CHECKS_BUILD)/reset_x/rtl.f,$(RTL_FILES) tb/cells/sg13g2_slgcp_1.v \
	  $(CHECK_SRAM_MODELS) scripts/reset_x_tb.sv)
	$(call simulate_four_state,reset_x_tb,$(CHECKS_BUILD)/reset_x/rtl.f,$(CHECKS_BUILD)/reset_x/rtl.log,$(CHECK_DEFINES))

check-reset-x-netlist:
	$(call check_file_list,$(CHECKS_BUILD)/reset_x/netlist.f,$(CHECK_NETLISTS) $(CHECK_CELL_MODELS) \
	  $(CHECK_SRAM_MODELS) scripts/reset_x_tb.sv)
	$(call simulate_netlist,reset_x_tb,$(CHECKS_BUILD)/reset_x/netlist.f,$(CHECKS_BUILD)/reset_x/netlist.log,\
	  $(CHECK_DEFINES))

# scan shift through every chain of the final netlists, the partition alone
# and the top with its partitions
check-scan-shift:
	$(call check_file_list,$(CHECKS_BUILD)/scan/crew_core.f,$(call check_netlist,crew_core) \
	  $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) scripts/scan_shift_tb.sv)
	$(call simulate_netlist,scan_shift_tb,$(CHECKS_BUILD)/scan/crew_core.f,$(CHECKS_BUILD)/scan/crew_core.log,\
	  -DSCAN_PARTITION $(CHECK_SCAN_DEFINES))
	$(call check_file_list,$(CHECKS_BUILD)/scan/crewkerne.f,$(CHECK_NETLISTS) \
	  $(CHECK_CELL_MODELS) $(CHECK_SRAM_MODELS) scripts/scan_shift_tb.sv)
	$(call simulate_netlist,scan_shift_tb,$(CHECKS_BUILD)/scan/crewkerne.f,$(CHECKS_BUILD)/scan/crewkerne.log,\
	  $(CHECK_DEFINES) $(CHECK_SCAN_DEFINES))

# flat timing in every mode and corner, insertion delay and port skew
check-flat-timing:
	$(CHECK_FLAT_INPUTS) CHECK_TIMER="$(CHECK_TIMER)" scripts/check_flat timing $(CHECKS_BUILD)/flat

check-clock-latency:
	$(CHECK_FLAT_INPUTS) CHECK_TIMER="$(CHECK_TIMER)" scripts/check_flat latency $(CHECKS_BUILD)/flat

check-clock-offset:
	$(CHECK_FLAT_INPUTS) CHECK_TIMER="$(CHECK_TIMER)" scripts/check_flat offset $(CHECKS_BUILD)/flat

# idle power
# The workload runs on the RTL for its windows, then on the final netlists
# with the design dumped inside those windows alone.
check-idle-power: check-power-dump
	$(CHECK_FLAT_INPUTS) CHECK_TIMER="$(CHECK_TIMER)" scripts/check_idle_power \
	  $(CHECKS_BUILD)/power/rtl.log $(CHECKS_BUILD)/power/netlist.log \
	  $(CHECKS_BUILD)/power/windows.vcd $(CHECKS_BUILD)/power

.PHONY: check-power-dump
check-power-dump:
	$(call check_file_list,$(CHECKS_BUILD)/power/rtl.f,$(RTL_FILES) tb/cells/sg13g2_slgcp_1.v \
	  $(CHECK_SRAM_MODELS))
	@cat tb/files.f >>$(CHECKS_BUILD)/power/rtl.f
	$(call simulate_four_state,crewkerne_tb,$(CHECKS_BUILD)/power/rtl.f,$(CHECKS_BUILD)/power/rtl.log,\
	  $(CHECK_BENCH_DEFINES) +test=workload)
	$(call check_file_list,$(CHECKS_BUILD)/power/netlist.f,$(CHECK_NETLISTS) $(CHECK_CELL_MODELS) \
	  $(CHECK_SRAM_MODELS) scripts/power_dump.sv)
	@cat tb/files.f >>$(CHECKS_BUILD)/power/netlist.f
	$(call simulate_netlist,crewkerne_tb,$(CHECKS_BUILD)/power/netlist.f,$(CHECKS_BUILD)/power/netlist.log,\
	  $(CHECK_BENCH_DEFINES) --top power_dump +test=workload +dump=$(CHECKS_BUILD)/power/windows.vcd \
	  $$(grep -E '^FIGURE (full_load|idle)_' $(CHECKS_BUILD)/power/rtl.log | awk '{print "+" $$2 "=" $$3}'))

# Revision B's netlist, flat and power checks, on its own sign-off outputs
# under the names that the checks read.
CHECKS_REVB = $(CHECKS_BUILD)/revision_b
check-revision-b:
	@mkdir -p $(CHECKS_REVB)/signoff
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_b $(CHECKS_REVB)/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_b_core $(CHECKS_REVB)/signoff/crew_core
	env CHECK_REVISION=revision_b $(MAKE) -k check-scan-shift check-reset-x-netlist check-async-reset \
	  check-flat-timing check-clock-latency check-clock-offset check-idle-power \
	  CHECK_SIGNOFF=$(CHECKS_REVB)/signoff CHECKS_BUILD=$(CHECKS_REVB)

# hand-off constraints of one level, statement by statement against the
# level's own constraints as sign-off reads them on the same layout
check-handoff-sdc-%:
	$(HANDOFF_SDC_ENV_$*) $(ROOT)/scripts/handoff_sdc check $(HANDOFF)/$*

# every own check of the final layouts
check-layout-own: check-floorplan check-floorplan-b check-pins-b check-scan-shift \
  check-reset-x-netlist check-async-reset check-flat-timing check-clock-latency check-clock-offset \
  check-idle-power check-revision-b

include $(ROOT)/scripts/async_reset.mk
include $(ROOT)/scripts/reset_crossing.mk

# Release 1.1: the own checks of both revisions on the sign-off outputs of
# the 1.1 levels, under the names that the checks read, with the 1.1 RTL for
# the checks that simulate it. Each partition's floorplan is judged on its
# patched final layout. Each top keeps release 1.0's layout, whose final DEF
# is held to release 1.0's, so its floorplan, judged on the placed layout as
# for release 1.0, is release 1.0's placed one; the pins are judged on the
# final layouts.
CHECKS_R11 = $(CHECKS_BUILD)/release_1_1
r11_final_def = $(PD_BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco1/6_final.def
check-release-1.1: $(foreach level,crew_core crewkerne crewkerne_b/crew_core crewkerne_b,\
  $(PD_BUILD)/$(level)/judge/3_6_place_repair_timing.figures)
	@mkdir -p $(CHECKS_R11)/revision_a/signoff $(CHECKS_R11)/revision_b/signoff
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_eco1 $(CHECKS_R11)/revision_a/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crew_core_eco1 $(CHECKS_R11)/revision_a/signoff/crew_core
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_b_eco1 $(CHECKS_R11)/revision_b/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_b_core_eco1 $(CHECKS_R11)/revision_b/signoff/crew_core
	status=0; \
	$(MAKE) -k check-scan-shift check-reset-x check-reset-x-netlist check-async-reset check-flat-timing \
	  check-clock-latency check-clock-offset check-idle-power RTL_FILES="$(RTL_1_1_FILES)" \
	  CHECK_SIGNOFF=$(CHECKS_R11)/revision_a/signoff CHECKS_BUILD=$(CHECKS_R11)/revision_a || status=1; \
	env CHECK_REVISION=revision_b $(MAKE) -k check-scan-shift check-reset-x-netlist check-async-reset \
	  check-flat-timing check-clock-latency check-clock-offset check-idle-power RTL_FILES="$(RTL_1_1_FILES)" \
	  CHECK_SIGNOFF=$(CHECKS_R11)/revision_b/signoff CHECKS_BUILD=$(CHECKS_R11)/revision_b || status=1; \
	CHECK_ROLE=partition scripts/check_floorplan crew_core $(call r11_final_def,crew_core) \
	  >$(CHECKS_R11)/revision_a/floorplan_core.log 2>&1 || status=1; \
	CHECK_ROLE=top scripts/check_floorplan crewkerne $(call check_placed_def,crewkerne) $(call check_placed_def,crew_core) \
	  >$(CHECKS_R11)/revision_a/floorplan.log 2>&1 || status=1; \
	CHECK_ROLE=partition CHECK_REVISION=revision_b FLOORPLAN_CONFIG=flow/crewkerne_b/crew_core/config.mk \
	  scripts/check_floorplan crew_core $(call r11_final_def,crewkerne_b/crew_core) \
	  >$(CHECKS_R11)/revision_b/floorplan_core.log 2>&1 || status=1; \
	CHECK_ROLE=top CHECK_REVISION=revision_b FLOORPLAN_CONFIG=flow/crewkerne_b/config.mk \
	  FLOORPLAN_WORK_HOME=$(PD_BUILD)/crewkerne_b scripts/check_floorplan crewkerne \
	  $(call check_placed_def,crewkerne_b) $(call check_placed_def,crewkerne_b/crew_core) \
	  >$(CHECKS_R11)/revision_b/floorplan.log 2>&1 || status=1; \
	scripts/check_pins_b $(call r11_final_def,crewkerne) $(call r11_final_def,crewkerne_b) \
	  >$(CHECKS_R11)/revision_b/pins_final.log 2>&1 || status=1; \
	scripts/check_same_layout $(call pd_results,crewkerne)/6_final.def $(call r11_final_def,crewkerne) \
	  >$(CHECKS_R11)/revision_a/same_top.log 2>&1 || status=1; \
	scripts/check_same_layout $(call pd_results,crewkerne_b)/6_final.def $(call r11_final_def,crewkerne_b) \
	  >$(CHECKS_R11)/revision_b/same_top.log 2>&1 || status=1; \
	tail -n 1 $(CHECKS_R11)/revision_a/floorplan_core.log $(CHECKS_R11)/revision_a/floorplan.log \
	  $(CHECKS_R11)/revision_b/floorplan_core.log $(CHECKS_R11)/revision_b/floorplan.log \
	  $(CHECKS_R11)/revision_b/pins_final.log $(CHECKS_R11)/revision_a/same_top.log \
	  $(CHECKS_R11)/revision_b/same_top.log; \
	exit $$status
