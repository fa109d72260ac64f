# Release 1.3: the own checks of both revisions on the 1.3 layouts

# The checks read the sign-off outputs of the 1.3 levels under the names
# that they expect, and the 1.3 RTL where they simulate it. Each partition's
# floorplan is judged on its final layout, spares included, and each top's on
# its placed layout, as for release 1.2. The power check bars both revisions
# against release 1.2's figures, and the layouts of releases 1.0 to 1.2 are
# held to their recorded digests.
CHECKS_R13 = $(CHECKS_BUILD)/release_1_3
# the sign-off levels' suffix, 1_4 where release 1.4's three-core levels use these checks
R13_NAME = 1_3
r13_level = $(R13_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(R13_VARIANT)/6_final.def
r13_placed = $(R13_BUILD)/$(1)/judge/3_6_place_repair_timing.def
r13_spare_map = python3 scripts/spare_map.py $(call r13_level,$(1)) --table $(CHECKS_R13)/spares_$(2).txt $(3) \
  >$(CHECKS_R13)/spare_map_$(2).log 2>&1 || status=1; tail -n 3 $(CHECKS_R13)/spare_map_$(2).log;

# simulation, timing and power checks of one revision: $(1) its folder
r13_revision = $(MAKE) -k check-scan-shift check-reset-x-netlist check-async-reset check-flat-timing \
  check-clock-latency check-clock-offset check-idle-power check-power RTL_FILES="$(RTL_1_3_FILES)" \
  CHECK_SIGNOFF=$(CHECKS_R13)/$(1)/signoff CHECKS_BUILD=$(CHECKS_R13)/$(1) || status=1;

.PHONY: check-release-1.3
check-release-1.3: release-1.3-layouts
	@mkdir -p $(CHECKS_R13)/revision_a/signoff $(CHECKS_R13)/revision_b/signoff
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_$(R13_NAME) $(CHECKS_R13)/revision_a/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crew_core_$(R13_NAME) $(CHECKS_R13)/revision_a/signoff/crew_core
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_b_$(R13_NAME) $(CHECKS_R13)/revision_b/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_b_core_$(R13_NAME) $(CHECKS_R13)/revision_b/signoff/crew_core
	status=0; \
	$(MAKE) -k check-reset-x RTL_FILES="$(RTL_1_3_FILES)" CHECKS_BUILD=$(CHECKS_R13)/revision_a || status=1; \
	$(call r13_revision,revision_a) \
	env CHECK_REVISION=revision_b $(call r13_revision,revision_b) \
	CHECK_ROLE=partition scripts/check_floorplan crew_core $(call r13_level,crew_core) \
	  >$(CHECKS_R13)/revision_a/floorplan_core.log 2>&1 || status=1; \
	PARTITION_VIEWS=$(R13_BUILD)/crew_core/results/ihp-sg13g2/crew_core/base \
	  CHECK_ROLE=top scripts/check_floorplan crewkerne $(call r13_placed,crewkerne) $(call r13_placed,crew_core) \
	  >$(CHECKS_R13)/revision_a/floorplan.log 2>&1 || status=1; \
	CHECK_ROLE=partition CHECK_REVISION=revision_b FLOORPLAN_CONFIG=flow/crewkerne_b/crew_core/config.mk \
	  scripts/check_floorplan crew_core $(call r13_level,crewkerne_b/crew_core) \
	  >$(CHECKS_R13)/revision_b/floorplan_core.log 2>&1 || status=1; \
	CHECK_ROLE=top CHECK_REVISION=revision_b FLOORPLAN_CONFIG=flow/crewkerne_b/config.mk \
	  FLOORPLAN_WORK_HOME=$(R13_BUILD)/crewkerne_b scripts/check_floorplan crewkerne \
	  $(call r13_placed,crewkerne_b) $(call r13_placed,crewkerne_b/crew_core) \
	  >$(CHECKS_R13)/revision_b/floorplan.log 2>&1 || status=1; \
	scripts/check_pins_b $(call r13_level,crewkerne) $(call r13_level,crewkerne_b) \
	  >$(CHECKS_R13)/revision_b/pins_final.log 2>&1 || status=1; \
	scripts/check_layout_digests runs/layout_digests.txt $(PD_BUILD) 1.0 1.1 1.2 1.3 >$(CHECKS_R13)/layout_digests.log 2>&1 || status=1; \
	$(call r13_spare_map,crew_core,crew_core,--max-reach $(R12_REACH_PARTITION)) \
	$(call r13_spare_map,crewkerne_b/crew_core,crewkerne_b_core,--max-reach $(R12_REACH_PARTITION)) \
	$(call r13_spare_map,crewkerne,crewkerne,$(R12_REACH_crewkerne)) \
	$(call r13_spare_map,crewkerne_b,crewkerne_b,$(R12_REACH_crewkerne_b)) \
	tail -n 1 $(CHECKS_R13)/revision_a/floorplan_core.log $(CHECKS_R13)/revision_a/floorplan.log \
	  $(CHECKS_R13)/revision_b/floorplan_core.log $(CHECKS_R13)/revision_b/floorplan.log \
	  $(CHECKS_R13)/revision_b/pins_final.log $(CHECKS_R13)/layout_digests.log; \
	exit $$status

# Idle power of each 1.3 top at its clock-tree stage, before routing: the
# power check on the stage's netlist and the placement's estimate of its
# wires, which is the same at every corner, with the partition's sign-off
# outputs and the dump of check-release-1.3. The figures are estimates.
r13_cts_power = FLAT_TOP_NETLIST=$(R13_BUILD)/$(1)/cts_views/4_cts.v \
  FLAT_TOP_SPEF_typ=$(R13_BUILD)/$(1)/cts_views/4_cts_slow.spef \
  FLAT_PARTITION_NETLIST=$(CHECKS_R13)/$(2)/signoff/crew_core/layout/final.v \
  FLAT_PARTITION_SPEF_typ=$(CHECKS_R13)/$(2)/signoff/crew_core/parasitics/typ_1p20V_25C.spef \
  CHECK_TIMER="$(CHECK_TIMER)" scripts/check_power $(CHECKS_R13)/$(2)/power/rtl.log \
  $(CHECKS_R13)/$(2)/power/netlist.log $(CHECKS_R13)/$(2)/power/windows.vcd $(CHECKS_R13)/$(2)/power_cts \
  >$(CHECKS_R13)/$(2)/power_cts.log 2>&1 || status=1; grep -E "idle_cells|^POWER" $(CHECKS_R13)/$(2)/power_cts.log;

.PHONY: check-power-cts-1.3
check-power-cts-1.3: release-1.3-cts-views
	status=0; \
	$(call r13_cts_power,crewkerne,revision_a) \
	CHECK_REVISION=revision_b $(call r13_cts_power,crewkerne_b,revision_b) \
	exit $$status
