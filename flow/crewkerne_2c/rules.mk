# Release 1.4 tops: crewkerne_2c and its revision B, crewkerne_2c_b

# partition views
# The tops are synthesized and laid out with the partition's views from its
# own rules in this tree. R14_PARTITION_VIEWS may name another folder of
# views for a trial, and each top's flow settings read it from the
# environment.
R14_PARTITION_VIEWS ?= $(call pd_results,crew_core_2c)
export R14_PARTITION_VIEWS
r14_views = $(foreach view,crew_core.lef crew_core_slow.lib crew_core_fast.lib crew_core_typ.lib,\
  $(R14_PARTITION_VIEWS)/$(view))
r14_top_b = crewkerne_2c_b
r14_netlist = $(PD_BUILD)/crewkerne_2c/synth/netlist.v

# synthesis
# The one netlist of both revisions, with the partition as a black box timed
# by its slow view, as for the three-core top.
crewkerne_2c_KEEP = $(crewkerne_KEEP)
crewkerne_2c_BLACKBOXES = $(crewkerne_BLACKBOXES)
crewkerne_2c_SDCS = $(crewkerne_SDCS)
crewkerne_2c_LIBS = $(SYNTH_LIBS) $(R14_PARTITION_VIEWS)/crew_core_slow.lib
crewkerne_2c_LEFS = $(SYNTH_LEFS) $(R14_PARTITION_VIEWS)/crew_core.lef
crewkerne_2c_PICTURE_PIXELS = $(crewkerne_PICTURE_PIXELS)
$(r14_top_b)_LEFS = $(crewkerne_2c_LEFS)
$(r14_top_b)_PICTURE_PIXELS = $(crewkerne_PICTURE_PIXELS)
$(PD_BUILD)/crewkerne_2c/stamps/synth: $(R14_PARTITION_VIEWS)/crew_core_slow.lib

# Lay out one top from the netlist: $(1) level, $(2) further inputs of its
# placement.
define r14_top
pd_config_$(1) = $(PD_FLOW)/ihp.mk $(PD_FLOW)/crewkerne/config.mk $(PD_FLOW)/crewkerne_2c/config.mk \
  $(PD_FLOW)/$(1)/config.mk $(PD_FLOW)/sdc/crewkerne_func.sdc $(PD_FLOW)/sdc/crewkerne_layout.sdc \
  $(LAYOUT_SETTINGS)
pd_floorplan_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/floorplan.mk $(PD_FLOW)/crewkerne/floorplan.mk \
  $(PD_FLOW)/crewkerne_2c/floorplan.mk $(wildcard $(PD_FLOW)/$(1)/floorplan.mk) \
  $(PD_FLOW)/tracks.tcl $(PD_FLOW)/fastroute.tcl $(PD_FLOW)/scan_swap.tcl $(PD_FLOW)/crewkerne/macros.tcl \
  $(PD_FLOW)/crewkerne_2c/macros.tcl $(PD_FLOW)/crewkerne/pdn.tcl $(PD_FLOW)/crewkerne/partition_straps.tcl
pd_place_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/place.mk $(PD_FLOW)/crewkerne/place.mk \
  $(PD_FLOW)/bus_groups.tcl $(PD_FLOW)/scan_stitch.tcl $(PD_FLOW)/crewkerne_2c/rules.mk $(2)
pd_cts_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/cts.mk $(PD_FLOW)/post_cts.tcl $(PD_FLOW)/crewkerne/cts.tcl \
  $(PD_FLOW)/crewkerne/post_cts.tcl $(PD_FLOW)/crewkerne_2c/rules.mk
pd_route_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/route.mk $(PD_FLOW)/fastroute.tcl $(PD_FLOW)/crewkerne/route.tcl

$(PD_BUILD)/$(1)/stamps/1_synth: $(r14_netlist) $(r14_views) FORCE
	@$(PD_STAMP) $$@ "1_synth" $(r14_netlist) $(r14_views) $$(pd_config_$(1))

$(call pd_results,$(1))/1_synth.odb: $(PD_BUILD)/$(1)/stamps/1_synth
	mkdir -p $$(@D)
	cp $(r14_netlist) $$(@D)/1_2_yosys.v
	echo "source $(PD_FLOW)/sdc/crewkerne_layout.sdc" >$$(@D)/1_2_yosys.sdc
	$$(call pd_orfs,$(1),do-1_synth)

# every stage to global routing but the placement repair and the tree
$$(foreach stage,$(filter-out 5_2_% 5_3_%,$(revb_stages)),$$(eval $$(call pd_step,$(1),$$(call revb_field,$$(stage),1),\
  $(call pd_results,$(1))/$$(call revb_field,$$(stage),2).odb,$$(pd_$$(call revb_field,$$(stage),3)_$(1)),\
  $$(revb_extra_$$(call revb_field,$$(stage),4)))))
$(eval $(call pd_step,$(1),3_6_place_repair_timing,$(call pd_results,$(1))/3_5_place_dp.odb,$$(pd_place_$(1))))

# The tree step reads 3_place.odb, so the placement after its timing repair
# takes that name first.
$(PD_BUILD)/$(1)/stamps/4_1_cts: $(call pd_results,$(1))/3_6_place_repair_timing.odb FORCE
	@$(PD_STAMP) $$@ "4_1_cts" $(call pd_results,$(1))/3_6_place_repair_timing.odb $$(pd_cts_$(1))

$(call pd_results,$(1))/4_1_cts.odb: $(PD_BUILD)/$(1)/stamps/4_1_cts
	cp $(call pd_results,$(1))/3_6_place_repair_timing.odb $(call pd_results,$(1))/3_place.odb
	$$(call pd_orfs,$(1),do-4_1_cts do-4_cts)

$(eval $(call pd_judge,$(1),3_6_place_repair_timing,3_place.sdc,placement))
$(eval $(call pd_judge,$(1),4_1_cts,4_cts.sdc,placement))
$(eval $(call pd_judge,$(1),5_1_grt,5_1_grt.sdc,global_routing))

# The tops take release 1.3's exact scan split, the divider's own clock root
# and a clock branch along the channel.
$(call pd_results,$(1))/3_1_place_gp_skip_io.odb: export SCAN_SPLIT = exact
$(call pd_results,$(1))/4_1_cts.odb: export CLOCK_DIVIDER_ROOT = 1
$(call pd_results,$(1))/4_1_cts.odb: export CLOCK_CHANNEL_BRANCHES = channel

.PHONY: $(1)-floorplan $(1)-place $(1)-judge $(1)-cts $(1)-grt
$(1)-floorplan: $(call pd_results,$(1))/2_4_floorplan_pdn.odb
$(1)-place: $(call pd_results,$(1))/3_6_place_repair_timing.odb
$(1)-judge: $(PD_BUILD)/$(1)/judge/3_6_place_repair_timing.png
$(1)-cts: $(PD_BUILD)/$(1)/judge/4_1_cts.figures
$(1)-grt: $(PD_BUILD)/$(1)/judge/5_1_grt.figures
endef

# Revision B takes every signal pin from revision A's placed layout, so
# revision A is placed and judged first.
r14_pins = $(PD_BUILD)/crewkerne_2c/judge/3_6_place_repair_timing.def
$(eval $(call r14_top,crewkerne_2c,$(PD_FLOW)/crewkerne_2c/pins.tcl))
$(eval $(call r14_top,$(r14_top_b),$(PD_FLOW)/crewkerne_b/pins.tcl $(r14_pins)))
$(r14_pins): $(PD_BUILD)/crewkerne_2c/judge/3_6_place_repair_timing.figures
$(foreach stage,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  3_6_place_repair_timing,$(PD_BUILD)/$(r14_top_b)/stamps/$(stage)): $(r14_pins)

.PHONY: crewkerne_2c-synth
crewkerne_2c-synth: $(r14_netlist)
