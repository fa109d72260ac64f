# Release 1.2: the own checks of both revisions on the 1.2 layouts

# The checks read the sign-off outputs of the 1.2 levels under the names
# that they expect, and the 1.1 RTL where they simulate it. Each partition's
# floorplan is judged on its final layout, spares included; each top's on its
# placed layout, release 1.0's, as the floorplan check is defined. The spare
# map of each level bars the reach of every spare kind, and the released
# layouts that release 1.2 starts from are held to their recorded digests.
CHECKS_R12 = $(CHECKS_BUILD)/release_1_2
r12_final_def = $(PD_BUILD)/$(1)/results/ihp-sg13g2/$(1)/r12/6_final.def
R12_REACH_PARTITION = 150
R12_REACH_crewkerne = --max-reach 300 --region 0,0,232.32,2646 --max-reach 220
R12_REACH_crewkerne_b = --max-reach 300 --region 0,0,180.48,2646 --max-reach 220

# spare map of one level: $(1) level, $(2) its name in the map, $(3) bars
define r12_spare_map
	python3 scripts/spare_map.py $(call r12_final_def,$(1)) --table $(CHECKS_R12)/spares_$(2).txt $(3) \
	  >$(CHECKS_R12)/spare_map_$(2).log 2>&1 || status=1; \
	tail -n 3 $(CHECKS_R12)/spare_map_$(2).log;
endef

.PHONY: check-release-1.2 check-spare-maps
check-spare-maps:
	@mkdir -p $(CHECKS_R12)
	status=0; \
	$(call r12_spare_map,crew_core,crew_core,--max-reach $(R12_REACH_PARTITION)) \
	$(call r12_spare_map,crewkerne_b/crew_core,crewkerne_b_core,--max-reach $(R12_REACH_PARTITION)) \
	$(call r12_spare_map,crewkerne,crewkerne,$(R12_REACH_crewkerne)) \
	$(call r12_spare_map,crewkerne_b,crewkerne_b,$(R12_REACH_crewkerne_b)) \
	exit $$status

check-release-1.2: $(foreach level,crew_core crewkerne crewkerne_b/crew_core crewkerne_b,\
  $(PD_BUILD)/$(level)/judge/3_6_place_repair_timing.figures)
	@mkdir -p $(CHECKS_R12)/revision_a/signoff $(CHECKS_R12)/revision_b/signoff
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_1_2 $(CHECKS_R12)/revision_a/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crew_core_1_2 $(CHECKS_R12)/revision_a/signoff/crew_core
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_b_1_2 $(CHECKS_R12)/revision_b/signoff/crewkerne
	ln -sfn $(CHECK_SIGNOFF)/crewkerne_b_core_1_2 $(CHECKS_R12)/revision_b/signoff/crew_core
	status=0; \
	$(MAKE) -k check-scan-shift check-reset-x check-reset-x-netlist check-async-reset check-flat-timing \
	  check-clock-latency check-clock-offset check-idle-power RTL_FILES="$(RTL_1_1_FILES)" \
	  CHECK_SIGNOFF=$(CHECKS_R12)/revision_a/signoff CHECKS_BUILD=$(CHECKS_R12)/revision_a || status=1; \
	env CHECK_REVISION=revision_b $(MAKE) -k check-scan-shift check-reset-x-netlist check-async-reset \
	  check-flat-timing check-clock-latency check-clock-offset check-idle-power RTL_FILES="$(RTL_1_1_FILES)" \
	  CHECK_SIGNOFF=$(CHECKS_R12)/revision_b/signoff CHECKS_BUILD=$(CHECKS_R12)/revision_b || status=1; \
	CHECK_ROLE=partition scripts/check_floorplan crew_core $(call r12_final_def,crew_core) \
	  >$(CHECKS_R12)/revision_a/floorplan_core.log 2>&1 || status=1; \
	CHECK_ROLE=top scripts/check_floorplan crewkerne $(call check_placed_def,crewkerne) $(call check_placed_def,crew_core) \
	  >$(CHECKS_R12)/revision_a/floorplan.log 2>&1 || status=1; \
	CHECK_ROLE=partition CHECK_REVISION=revision_b FLOORPLAN_CONFIG=flow/crewkerne_b/crew_core/config.mk \
	  scripts/check_floorplan crew_core $(call r12_final_def,crewkerne_b/crew_core) \
	  >$(CHECKS_R12)/revision_b/floorplan_core.log 2>&1 || status=1; \
	CHECK_ROLE=top CHECK_REVISION=revision_b FLOORPLAN_CONFIG=flow/crewkerne_b/config.mk \
	  FLOORPLAN_WORK_HOME=$(PD_BUILD)/crewkerne_b scripts/check_floorplan crewkerne \
	  $(call check_placed_def,crewkerne_b) $(call check_placed_def,crewkerne_b/crew_core) \
	  >$(CHECKS_R12)/revision_b/floorplan.log 2>&1 || status=1; \
	scripts/check_pins_b $(call r12_final_def,crewkerne) $(call r12_final_def,crewkerne_b) \
	  >$(CHECKS_R12)/revision_b/pins_final.log 2>&1 || status=1; \
	scripts/check_layout_digests runs/layout_digests.txt $(PD_BUILD) 1.0 1.1 1.2 >$(CHECKS_R12)/layout_digests.log 2>&1 || status=1; \
	$(MAKE) check-spare-maps || status=1; \
	tail -n 1 $(CHECKS_R12)/revision_a/floorplan_core.log $(CHECKS_R12)/revision_a/floorplan.log \
	  $(CHECKS_R12)/revision_b/floorplan_core.log $(CHECKS_R12)/revision_b/floorplan.log \
	  $(CHECKS_R12)/revision_b/pins_final.log $(CHECKS_R12)/layout_digests.log; \
	exit $$status

# pictures of the spares on revision A's 1.2 partition and top
R12_PICTURE_LEFS = $(PD_KIT)/lef/sg13g2_stdcell.lef $(PD_KIT)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $(PD_SRAM_VIEWS)/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $(PD_KIT)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
  $(call r12_results,crew_core,r12)/crew_core.lef
.PHONY: spare-pictures
spare-pictures:
	python3 -B scripts/spare_picture.py $(call r12_final_def,crew_core) $(addprefix --lef ,$(R12_PICTURE_LEFS)) \
	  --width 1600 --png runs/crew_core_spares.png
	python3 -B scripts/spare_picture.py $(call r12_final_def,crewkerne) $(addprefix --lef ,$(R12_PICTURE_LEFS)) \
	  --width 800 --png runs/crewkerne_spares.png
