# Revision B of the top

# Revision B lays out revision A's final netlists again, with revision A's
# settings and hooks and only its own outlines and pins, so that every change
# to revision A's scripts reaches it. The partition is laid out again in a
# narrower shape, and the top in the narrower outline around it.
revb_top = crewkerne_b
revb_core = crewkerne_b/crew_core
revb_pins = $(PD_BUILD)/crewkerne/judge/3_6_place_repair_timing.def
revb_views = $(call pd_results,$(revb_core))
crewkerne_b_LEFS = $(SYNTH_LEFS) $(revb_views)/crew_core.lef
crewkerne_b_PICTURE_PIXELS = $(crewkerne_PICTURE_PIXELS)
$(revb_core)_LEFS = $(crew_core_LEFS)
$(revb_core)_PICTURE_PIXELS = $(crew_core_PICTURE_PIXELS)

# stages
# Each entry is a stage, the stage before it, its inputs and a name for the
# further targets that the stock flow makes with it.
revb_stages = \
  2_1_floorplan:1_synth:floorplan: \
  2_2_floorplan_macro:2_1_floorplan:floorplan: \
  2_3_floorplan_tapcell:2_2_floorplan_macro:floorplan: \
  2_4_floorplan_pdn:2_3_floorplan_tapcell:floorplan:pdn \
  3_1_place_gp_skip_io:2_4_floorplan_pdn:place: \
  3_2_place_iop:3_1_place_gp_skip_io:place: \
  3_3_place_gp:3_2_place_iop:place: \
  3_4_place_resized:3_3_place_gp:place: \
  3_5_place_dp:3_4_place_resized:place:dp \
  5_1_grt:4_1_cts:route: \
  5_2_route:5_1_grt:route: \
  5_3_fillcell:5_2_route:route:fill
revb_extra_pdn = do-2_floorplan do-2_floorplan.sdc
revb_extra_dp = do-3_place do-3_place.sdc
revb_extra_fill = do-5_route do-5_route.sdc
revb_field = $(word $(2),$(subst :, ,$(1)))
revb_start_script = $(PD_FLOW)/crewkerne_b/start_netlist.tcl
revb_place_repair = $(PD_FLOW)/crewkerne_b/place_repair.tcl

# Lay out one level of revision B from revision A's netlist of that level:
# $(1) level of revision B, $(2) level of revision A, $(3) further inputs
# of the whole layout, $(4) further inputs of placement.
define revb_level
pd_floorplan_$(1) = $(pd_floorplan_$(2)) $(PD_FLOW)/$(1)/config.mk $(PD_FLOW)/$(2)/macros.tcl \
  $(PD_FLOW)/$(2)/pdn.tcl
pd_place_$(1) = $(pd_place_$(2)) $(PD_FLOW)/$(1)/config.mk $(4)
pd_cts_$(1) = $(pd_cts_$(2)) $(PD_FLOW)/$(1)/config.mk
pd_route_$(1) = $(pd_route_$(2)) $(PD_FLOW)/$(1)/config.mk

# Start from revision A's final netlist of the level without its buffers,
# clock trees, fill and antenna diodes, so that the logic and the scan chains
# stay revision A's.
$(PD_BUILD)/$(1)/synth/netlist.v: $(call pd_results,$(2))/6_final.odb $(revb_start_script)
	mkdir -p $$(@D)
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(revb_start_script) RUN_LOG_NAME_STEM=start_netlist \
	  START_LAYOUT=$$< START_NETLIST=$$@)

$(PD_BUILD)/$(1)/stamps/1_synth: $(PD_BUILD)/$(1)/synth/netlist.v $(3) FORCE
	@$(PD_STAMP) $$@ "1_synth" $(PD_BUILD)/$(1)/synth/netlist.v $(3) \
	  $(PD_FLOW)/sdc/$(2)_func.sdc $(PD_FLOW)/sdc/$(2)_layout.sdc $$(pd_floorplan_$(1))

$(call pd_results,$(1))/1_synth.odb: $(PD_BUILD)/$(1)/stamps/1_synth
	mkdir -p $$(@D)
	cp $(PD_BUILD)/$(1)/synth/netlist.v $$(@D)/1_2_yosys.v
	echo "source $(PD_FLOW)/sdc/$(2)_layout.sdc" >$$(@D)/1_2_yosys.sdc
	$$(call pd_orfs,$(1),do-1_synth)

$$(foreach stage,$(revb_stages),$$(eval $$(call pd_step,$(1),$$(call revb_field,$$(stage),1),\
  $(call pd_results,$(1))/$$(call revb_field,$$(stage),2).odb,$$(pd_$$(call revb_field,$$(stage),3)_$(1)),\
  $$(revb_extra_$$(call revb_field,$$(stage),4)))))

# Repair after placement with revision B's own step, which rebuilds no logic.
$(PD_BUILD)/$(1)/stamps/3_6_place_repair_timing: $(call pd_results,$(1))/3_5_place_dp.odb FORCE
	@$(PD_STAMP) $$@ "3_6_place_repair_timing" $(call pd_results,$(1))/3_5_place_dp.odb \
	  $$(pd_place_$(1)) $(revb_place_repair)

$(call pd_results,$(1))/3_6_place_repair_timing.odb: $(PD_BUILD)/$(1)/stamps/3_6_place_repair_timing
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(revb_place_repair) RUN_LOG_NAME_STEM=3_6_place_repair_timing)

$(PD_BUILD)/$(1)/stamps/4_1_cts: $(call pd_results,$(1))/3_6_place_repair_timing.odb FORCE
	@$(PD_STAMP) $$@ "4_1_cts" $(call pd_results,$(1))/3_6_place_repair_timing.odb $$(pd_cts_$(1))

$(call pd_results,$(1))/4_1_cts.odb: $(PD_BUILD)/$(1)/stamps/4_1_cts
	cp $(call pd_results,$(1))/3_6_place_repair_timing.odb $(call pd_results,$(1))/3_place.odb
	$$(call pd_orfs,$(1),do-4_1_cts do-4_cts)

$(PD_BUILD)/$(1)/stamps/6_1_fill: $(call pd_results,$(1))/5_3_fillcell.odb $(PD_FLOW)/eco.tcl FORCE
	@$(PD_STAMP) $$@ "6_1_fill" $(call pd_results,$(1))/5_3_fillcell.odb $(PD_FLOW)/eco.tcl $(PD_FLOW)/eco_lib.tcl \
	  $$(pd_route_$(1)) $(LAYOUT_SETTINGS)

$(call pd_results,$(1))/6_1_fill.odb: $(PD_BUILD)/$(1)/stamps/6_1_fill
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/eco.tcl)

$(call pd_results,$(1))/6_final.odb: $(call pd_results,$(1))/6_1_fill.odb
	$$(call pd_orfs,$(1),do-6_final.sdc do-6_report)

$(call pd_results,$(1))/6_final.gds: $(call pd_results,$(1))/6_final.odb
	$$(call pd_orfs,$(1),do-gds)

$$(eval $$(call pd_judge,$(1),3_6_place_repair_timing,3_place.sdc,placement))
$$(eval $$(call pd_judge,$(1),5_1_grt,5_1_grt.sdc,global_routing))
$$(eval $$(call pd_judge,$(1),6_final,6_final.sdc,extraction))
endef

$(eval $(call revb_level,$(revb_core),crew_core))

# The top is laid out with the partition's views, and its pins are taken
# from revision A's placed top.
$(eval $(call revb_level,$(revb_top),crewkerne,$(foreach view,crew_core.lef crew_core_slow.lib \
  crew_core_fast.lib crew_core_typ.lib,$(revb_views)/$(view)),$(PD_FLOW)/$(revb_top)/pins.tcl $(revb_pins)))

# partition views
# Each corner's view is written in a session of its own, as for revision A.
$(revb_views)/crew_core_%.lib: $(revb_views)/6_final.odb $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS)
	$(call pd_orfs,$(revb_core),run RUN_SCRIPT=$(PD_FLOW)/views.tcl VIEW_SOURCE=6_final CORNERS=$*)

# sign-off's extraction for the partition's routed repair and its views
# As for revision A's partition, the routed repair and the timing views read
# the parasitics that sign-off extracts at each corner.
revb_parasitics = $(PD_BUILD)/$(revb_core)/$(1)_parasitics/parasitics/slow_1p08V_125C.spef
define revb_extraction
cd $(PD_ROOT) && taskset -c $(PD_CPUS) signoff run signoff/crewkerne_b_core.toml -D pd=$(PD_BUILD) \
  -D def=$(1) --only parasitics -j $(PD_THREADS) --out $(PD_BUILD)/$(revb_core)/$(2)_parasitics
endef
$(eval $(call pd_judge,$(revb_core),5_3_fillcell,5_route.sdc,extraction))
$(call revb_parasitics,eco): $(PD_BUILD)/$(revb_core)/judge/5_3_fillcell.figures
	$(call revb_extraction,judge/5_3_fillcell.def,eco)
$(PD_BUILD)/$(revb_core)/stamps/6_1_fill: $(call revb_parasitics,eco)
$(call pd_results,$(revb_core))/6_1_fill.odb: export ECO_PARASITICS = $(dir $(call revb_parasitics,eco))
$(call revb_parasitics,view): $(revb_views)/6_final.odb
	$(call revb_extraction,results/ihp-sg13g2/crewkerne_b/crew_core/base/6_final.def,view)
$(foreach corner,slow fast typ,$(revb_views)/crew_core_$(corner).lib): $(call revb_parasitics,view)
$(revb_views)/crew_core_%.lib: export VIEW_PARASITICS = $(dir $(call revb_parasitics,view))

$(call pd_results,$(revb_top))/6_final.gds: $(revb_views)/6_final.gds
$(revb_views)/crew_core.lef $(revb_views)/crew_core_fast.lib $(revb_views)/crew_core_typ.lib: \
  $(revb_views)/crew_core_slow.lib
$(revb_pins): $(PD_BUILD)/crewkerne/judge/3_6_place_repair_timing.figures

# Place revision A before the pins of revision B are taken from it, because
# a stage's inputs only enter its stamp.
$(foreach stage,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  3_6_place_repair_timing,$(PD_BUILD)/$(revb_top)/stamps/$(stage)): $(revb_pins)

.PHONY: crewkerne_b-judge crewkerne_b-grt crewkerne_b-route crewkerne_b-final crewkerne_b-core
crewkerne_b-core: $(foreach corner,slow fast typ,$(revb_views)/crew_core_$(corner).lib) \
  $(PD_BUILD)/$(revb_core)/judge/6_final.png
crewkerne_b-judge: $(PD_BUILD)/$(revb_top)/judge/3_6_place_repair_timing.png
crewkerne_b-grt: $(PD_BUILD)/$(revb_top)/judge/5_1_grt.figures
crewkerne_b-route: $(call pd_results,$(revb_top))/5_3_fillcell.odb
crewkerne_b-final: $(call pd_results,$(revb_top))/6_final.gds $(PD_BUILD)/$(revb_top)/judge/6_final.png

# The top's start netlist is read with revision B's partition view.
$(PD_BUILD)/$(revb_top)/synth/netlist.v: $(foreach corner,slow fast typ,$(revb_views)/crew_core_$(corner).lib)
