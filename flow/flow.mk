# Flow stages of both levels

PD_FLOW := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
PD_ROOT := $(realpath $(PD_FLOW)/..)
PD_BUILD ?= $(PD_ROOT)/build/pd
PD_STAMP = $(PD_FLOW)/stamp.sh
PD_LEVELS = crew_core crewkerne
RTL_FILES ?= $(PD_ROOT)/rtl/crew_pkg.sv \
  $(filter-out %/crew_pkg.sv,$(sort $(wildcard $(PD_ROOT)/rtl/*.sv)))

# kit views for synthesis
PD_KIT = $(FLOW_HOME)/platforms/ihp-sg13g2
PD_SRAM_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
PD_SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist \
  RM_IHPSG13_1P_256x64_c2_bm_bist
SYNTH_LIBS = $(PD_KIT)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(foreach sram,$(PD_SRAMS),$(PD_SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib)
SYNTH_LEFS = $(PD_KIT)/lef/sg13g2_tech.lef $(PD_KIT)/lef/sg13g2_stdcell.lef \
  $(foreach sram,$(PD_SRAMS),$(PD_SRAM_VIEWS)/lef/$(sram).lef)

# synthesis settings by level
# The execute copies stay apart so that no logic is shared between them, and
# the test clock muxes stay whole so that the constraints find their cells.
crew_core_KEEP = crew_exec
crew_core_BLACKBOXES =
crew_core_SDCS = $(PD_FLOW)/sdc/crew_core_func.sdc
crew_core_LIBS = $(SYNTH_LIBS)
crew_core_LEFS = $(SYNTH_LEFS)
crew_core_PICTURE_PIXELS = 240.0
crewkerne_KEEP = crew_clk_mux
crewkerne_BLACKBOXES = crew_core
crewkerne_SDCS = $(PD_FLOW)/sdc/crewkerne_func.sdc $(PD_FLOW)/sdc/crewkerne_synth.sdc
crewkerne_LIBS = $(SYNTH_LIBS) $(call pd_results,crew_core)/crew_core_slow.lib
crewkerne_LEFS = $(SYNTH_LEFS) $(call pd_results,crew_core)/crew_core.lef
crewkerne_PICTURE_PIXELS = 600.0

# results of one level
pd_results = $(PD_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base

# Run one or more steps of the stock flow on a level.
define pd_orfs
cd $(PD_ROOT) && MAKEFLAGS= taskset -c $(PD_CPUS) $(MAKE) --no-print-directory \
  -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PD_FLOW)/$(1)/config.mk \
  WORK_HOME=$(PD_BUILD)/$(1) OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(PD_THREADS) \
  SYNTH_NETLIST_FILES=$(PD_BUILD)/$(1)/synth/netlist.v PARTITION_VIEWS=$(call pd_results,crew_core) \
  LAYOUT_TOOL_SETTINGS=$(LAYOUT_SETTINGS) $(2)
endef

.PHONY: FORCE
FORCE:
.PRECIOUS: $(PD_BUILD)/%/stamps/synth $(PD_BUILD)/%/synth/netlist.v

# synthesis
$(PD_BUILD)/%/stamps/synth: FORCE
	@$(PD_STAMP) $@ "$($*_KEEP) $($*_BLACKBOXES)" $(RTL_FILES) $($*_SDCS) \
	  $(SYNTH_SCRIPT) $($*_LIBS) $($*_LEFS)

# The top is built against the partition's timing view, and laid out with all three.
$(PD_BUILD)/crewkerne/stamps/synth: $(call pd_results,crew_core)/crew_core_slow.lib
$(PD_BUILD)/crewkerne/stamps/1_synth: $(foreach corner,slow fast typ,$(call pd_results,crew_core)/crew_core_$(corner).lib)

$(PD_BUILD)/%/synth/netlist.v: $(PD_BUILD)/%/stamps/synth
	$(call synthesize,$*)

# One step of the stock flow: $(1) level, $(2) step, $(3) result of the step
# before, $(4) files that the step reads, $(5) further targets of the flow.
define pd_step
$(PD_BUILD)/$(1)/stamps/$(2): $(3) FORCE
	@$(PD_STAMP) $$@ "$(2)" $(3) $(4)

$(call pd_results,$(1))/$(2).odb: $(PD_BUILD)/$(1)/stamps/$(2)
	$(call pd_orfs,$(1),do-$(2) $(5))
endef

# Judge a saved stage: $(1) level, $(2) stage, $(3) its constraints, $(4)
# how its wires are found.
define pd_judge
$(PD_BUILD)/$(1)/judge/$(2).figures: $(call pd_results,$(1))/$(2).odb $(PD_FLOW)/report_stage.tcl \
  $(LAYOUT_SETTINGS)
	$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/report_stage.tcl \
	  STAGE=$(2) STAGE_SDC=$(3) STAGE_PARASITICS=$(4) STAGE_REPORT_DIR=$(PD_BUILD)/$(1)/judge)

$(PD_BUILD)/$(1)/judge/$(2).png: $(PD_BUILD)/$(1)/judge/$(2).figures
	PICTURE_LEFS="$($(1)_LEFS)" PICTURE_DEF=$(PD_BUILD)/$(1)/judge/$(2).def \
	  PICTURE_PNG=$$@ PICTURE_PIXELS=$($(1)_PICTURE_PIXELS) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(PD_CPUS) openroad -exit $(PD_FLOW)/picture.tcl
endef

# stages of one level
define pd_level
pd_config_$(1) = $(PD_FLOW)/ihp.mk $(PD_FLOW)/$(1)/config.mk $(PD_FLOW)/sdc/$(1)_func.sdc \
  $(PD_FLOW)/sdc/$(1)_layout.sdc
pd_floorplan_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/floorplan.mk $(PD_FLOW)/$(1)/floorplan.mk \
  $(PD_FLOW)/tracks.tcl $(PD_FLOW)/fastroute.tcl $(PD_FLOW)/scan_swap.tcl
pd_place_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/place.mk $(PD_FLOW)/$(1)/place.mk \
  $(PD_FLOW)/$(1)/pins.tcl $(PD_FLOW)/bus_groups.tcl $(PD_FLOW)/scan_stitch.tcl
pd_cts_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/cts.mk $(PD_FLOW)/post_cts.tcl $(LAYOUT_SETTINGS) \
  $(wildcard $(PD_FLOW)/$(1)/cts.tcl $(PD_FLOW)/$(1)/post_cts.tcl)
pd_route_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/route.mk $(PD_FLOW)/fastroute.tcl $(wildcard $(PD_FLOW)/$(1)/route*.tcl)

$(PD_BUILD)/$(1)/stamps/1_synth: $(PD_BUILD)/$(1)/synth/netlist.v FORCE
	@$(PD_STAMP) $$@ "1_synth" $(PD_BUILD)/$(1)/synth/netlist.v \
	  $(PD_FLOW)/sdc/$(1)_func.sdc $(PD_FLOW)/sdc/$(1)_layout.sdc $$(pd_config_$(1))

$(call pd_results,$(1))/1_synth.odb: $(PD_BUILD)/$(1)/stamps/1_synth
	mkdir -p $(call pd_results,$(1))
	cp $(PD_BUILD)/$(1)/synth/netlist.v $(call pd_results,$(1))/1_2_yosys.v
	echo "source $(PD_FLOW)/sdc/$(1)_layout.sdc" >$(call pd_results,$(1))/1_2_yosys.sdc
	$(call pd_orfs,$(1),do-1_synth)

$(eval $(call pd_step,$(1),2_1_floorplan,$(call pd_results,$(1))/1_synth.odb,$$(pd_floorplan_$(1))))
$(eval $(call pd_step,$(1),2_2_floorplan_macro,$(call pd_results,$(1))/2_1_floorplan.odb,$$(pd_floorplan_$(1)) $(PD_FLOW)/$(1)/macros.tcl))
$(eval $(call pd_step,$(1),2_3_floorplan_tapcell,$(call pd_results,$(1))/2_2_floorplan_macro.odb,$$(pd_floorplan_$(1))))
$(eval $(call pd_step,$(1),2_4_floorplan_pdn,$(call pd_results,$(1))/2_3_floorplan_tapcell.odb,$$(pd_floorplan_$(1)) $(PD_FLOW)/$(1)/pdn.tcl $(wildcard $(PD_FLOW)/$(1)/partition_straps.tcl),do-2_floorplan do-2_floorplan.sdc))
$(eval $(call pd_step,$(1),3_1_place_gp_skip_io,$(call pd_results,$(1))/2_4_floorplan_pdn.odb,$$(pd_place_$(1))))
$(eval $(call pd_step,$(1),3_2_place_iop,$(call pd_results,$(1))/3_1_place_gp_skip_io.odb,$$(pd_place_$(1))))
$(eval $(call pd_step,$(1),3_3_place_gp,$(call pd_results,$(1))/3_2_place_iop.odb,$$(pd_place_$(1))))
$(eval $(call pd_step,$(1),3_4_place_resized,$(call pd_results,$(1))/3_3_place_gp.odb,$$(pd_place_$(1))))
$(eval $(call pd_step,$(1),3_5_place_dp,$(call pd_results,$(1))/3_4_place_resized.odb,$$(pd_place_$(1)),do-3_place do-3_place.sdc))
$(eval $(call pd_step,$(1),3_6_place_repair_timing,$(call pd_results,$(1))/3_5_place_dp.odb,$$(pd_place_$(1))))

# clock tree
# The tree step reads 3_place.odb, so the placement after its timing repair
# takes that name first.
$(PD_BUILD)/$(1)/stamps/4_1_cts: $(call pd_results,$(1))/3_6_place_repair_timing.odb FORCE
	@$(PD_STAMP) $$@ "4_1_cts" $(call pd_results,$(1))/3_6_place_repair_timing.odb $$(pd_cts_$(1))

$(call pd_results,$(1))/4_1_cts.odb: $(PD_BUILD)/$(1)/stamps/4_1_cts
	cp $(call pd_results,$(1))/3_6_place_repair_timing.odb $(call pd_results,$(1))/3_place.odb
	$(call pd_orfs,$(1),do-4_1_cts do-4_cts)

# routing
$(eval $(call pd_step,$(1),5_1_grt,$(call pd_results,$(1))/4_1_cts.odb,$$(pd_route_$(1))))
$(eval $(call pd_step,$(1),5_2_route,$(call pd_results,$(1))/5_1_grt.odb,$$(pd_route_$(1))))
$(eval $(call pd_step,$(1),5_3_fillcell,$(call pd_results,$(1))/5_2_route.odb,$$(pd_route_$(1)),do-5_route do-5_route.sdc))

# Repair what still fails on the routed layout, then write the final views.
$(PD_BUILD)/$(1)/stamps/6_1_fill: $(call pd_results,$(1))/5_3_fillcell.odb $(PD_FLOW)/eco.tcl $(PD_FLOW)/eco_lib.tcl FORCE
	@$(PD_STAMP) $$@ "6_1_fill" $(call pd_results,$(1))/5_3_fillcell.odb $(PD_FLOW)/eco.tcl $(PD_FLOW)/eco_lib.tcl $$(pd_route_$(1)) \
	  $(LAYOUT_SETTINGS)

$(call pd_results,$(1))/6_1_fill.odb: $(PD_BUILD)/$(1)/stamps/6_1_fill
	$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/eco.tcl)

$(call pd_results,$(1))/6_final.odb: $(call pd_results,$(1))/6_1_fill.odb
	$(call pd_orfs,$(1),do-6_final.sdc do-6_report)

$(call pd_results,$(1))/6_final.gds: $(call pd_results,$(1))/6_final.odb
	$(call pd_orfs,$(1),do-gds)

$(eval $(call pd_judge,$(1),3_6_place_repair_timing,3_place.sdc,placement))
$(eval $(call pd_judge,$(1),4_1_cts,4_cts.sdc,placement))
$(eval $(call pd_judge,$(1),5_1_grt,5_1_grt.sdc,global_routing))
$(eval $(call pd_judge,$(1),6_final,6_final.sdc,extraction))

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-judge $(1)-cts $(1)-grt $(1)-route $(1)-final
$(1)-synth: $(PD_BUILD)/$(1)/synth/netlist.v
$(1)-floorplan: $(call pd_results,$(1))/2_4_floorplan_pdn.odb
$(1)-place: $(call pd_results,$(1))/3_6_place_repair_timing.odb
$(1)-judge: $(PD_BUILD)/$(1)/judge/3_6_place_repair_timing.png
$(1)-cts: $(PD_BUILD)/$(1)/judge/4_1_cts.figures
$(1)-grt: $(PD_BUILD)/$(1)/judge/5_1_grt.figures
$(1)-route: $(call pd_results,$(1))/5_3_fillcell.odb
$(1)-final: $(call pd_results,$(1))/6_final.gds $(PD_BUILD)/$(1)/judge/6_final.png
endef

$(foreach level,$(PD_LEVELS),$(eval $(call pd_level,$(level))))

# sign-off's extraction for the partition's routed repair and its views
# The routed repair and the timing views read the parasitics that sign-off
# extracts at each corner, so that the repair sees the corners sign-off
# judges.
pd_core_parasitics = $(PD_BUILD)/crew_core/$(1)_parasitics/parasitics/slow_1p08V_125C.spef
define pd_core_extraction
cd $(PD_ROOT) && taskset -c $(PD_CPUS) signoff run signoff/crew_core.toml -D pd=$(PD_BUILD) \
  -D def=$(1) --only parasitics -j $(PD_THREADS) --out $(PD_BUILD)/crew_core/$(2)_parasitics
endef
$(eval $(call pd_judge,crew_core,5_3_fillcell,5_route.sdc,extraction))
$(eval $(call pd_judge,crewkerne,5_3_fillcell,5_route.sdc,extraction))
$(call pd_core_parasitics,eco): $(PD_BUILD)/crew_core/judge/5_3_fillcell.figures
	$(call pd_core_extraction,judge/5_3_fillcell.def,eco)
$(PD_BUILD)/crew_core/stamps/6_1_fill: $(call pd_core_parasitics,eco)
$(call pd_results,crew_core)/6_1_fill.odb: export ECO_PARASITICS = $(dir $(call pd_core_parasitics,eco))

# revision B of the top, laid out from the same netlist in the narrower outline
-include $(PD_FLOW)/revision_b.mk

# release 1.1, by a functional ECO on both revisions' released layouts
include $(PD_FLOW)/release_1_1.mk
include $(PD_FLOW)/release_1_2.mk
include $(PD_FLOW)/release_1_3.mk
include $(PD_FLOW)/release_1_4.mk

# partition views for the top
# Write each corner's timing view in a session of its own, since a session
# with both corners gives the fast view the slow clock-to-output.
PD_ABSTRACT_SOURCE ?= 6_final
pd_views = $(call pd_results,crew_core)

$(pd_views)/crew_core_%.lib: $(pd_views)/$(PD_ABSTRACT_SOURCE).odb $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS)
	$(call pd_orfs,crew_core,run RUN_SCRIPT=$(PD_FLOW)/views.tcl VIEW_SOURCE=$(PD_ABSTRACT_SOURCE) CORNERS=$*)

$(pd_views)/crew_core.lef: $(pd_views)/crew_core_slow.lib

# The top is laid out with the partition's GDS as well.
$(call pd_results,crewkerne)/6_final.gds: $(pd_views)/6_final.gds

$(call pd_core_parasitics,view): $(pd_views)/6_final.odb
	$(call pd_core_extraction,results/ihp-sg13g2/crew_core/base/6_final.def,view)
$(foreach corner,slow fast typ,$(pd_views)/crew_core_$(corner).lib): $(call pd_core_parasitics,view)
$(pd_views)/crew_core_%.lib: export VIEW_PARASITICS = $(dir $(call pd_core_parasitics,view))

.PHONY: crew_core-views
crew_core-views: $(pd_views)/crew_core_slow.lib $(pd_views)/crew_core_fast.lib \
  $(pd_views)/crew_core_typ.lib

include $(PD_FLOW)/handoff.mk
