# Release 1.4 tops: crewkerne_2c and its revision B, crewkerne_2c_b

# partition views
# The tops are synthesized and laid out with the partition's views from its
# own rules in this tree (C2_VIEWS). R14_PARTITION_VIEWS may name another
# folder of views for a trial, and each top's flow settings read it from the
# environment.
R14_PARTITION_VIEWS ?= $(C2_VIEWS)
export R14_PARTITION_VIEWS

# The tops' GDS takes in the partition's final GDS, which stays beside its
# final layout.
R14_PARTITION_GDS ?= $(C2_FINAL)/6_final.gds
export R14_PARTITION_GDS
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

# Lay out one top: $(1) level, $(2) further inputs of its placement, $(3)
# the netlist it starts from, $(4) the script of its timing repair after
# placement, if not the flow's.
define r14_top
pd_config_$(1) = $(PD_FLOW)/ihp.mk $(PD_FLOW)/crewkerne/config.mk $(PD_FLOW)/crewkerne_2c/config.mk \
  $(PD_FLOW)/$(1)/config.mk $(PD_FLOW)/sdc/crewkerne_func.sdc $(PD_FLOW)/sdc/crewkerne_layout.sdc \
  $(LAYOUT_SETTINGS)
pd_floorplan_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/floorplan.mk $(PD_FLOW)/crewkerne/floorplan.mk \
  $(PD_FLOW)/crewkerne_2c/floorplan.mk $(wildcard $(PD_FLOW)/$(1)/floorplan.mk) \
  $(PD_FLOW)/tracks.tcl $(PD_FLOW)/fastroute.tcl $(PD_FLOW)/scan_swap.tcl $(PD_FLOW)/crewkerne/macros.tcl \
  $(PD_FLOW)/crewkerne_2c/macros.tcl $(PD_FLOW)/crewkerne/pdn.tcl $(PD_FLOW)/crewkerne/partition_straps.tcl
pd_place_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/place.mk $(PD_FLOW)/crewkerne/place.mk \
  $(PD_FLOW)/bus_groups.tcl $(PD_FLOW)/scan_stitch.tcl $(PD_FLOW)/crewkerne_2c/rules.mk $(2) $(4)
pd_cts_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/cts.mk $(PD_FLOW)/post_cts.tcl $(PD_FLOW)/crewkerne/cts.tcl \
  $(PD_FLOW)/crewkerne/post_cts.tcl $(PD_FLOW)/crewkerne_2c/rules.mk
pd_route_$(1) = $$(pd_config_$(1)) $(PD_FLOW)/route.mk $(PD_FLOW)/fastroute.tcl $(PD_FLOW)/crewkerne/route.tcl

$(PD_BUILD)/$(1)/stamps/1_synth: $(3) $(r14_views) FORCE
	@$(PD_STAMP) $$@ "1_synth" $(3) $(r14_views) $$(pd_config_$(1))

$(call pd_results,$(1))/1_synth.odb: $(PD_BUILD)/$(1)/stamps/1_synth
	mkdir -p $$(@D)
	cp $(3) $$(@D)/1_2_yosys.v
	echo "source $(PD_FLOW)/sdc/crewkerne_layout.sdc" >$$(@D)/1_2_yosys.sdc
	$$(call pd_orfs,$(1),do-1_synth)

# every stage to detailed routing and fill but the placement repair and the
# tree
$$(foreach stage,$(revb_stages),$$(eval $$(call pd_step,$(1),$$(call revb_field,$$(stage),1),\
  $(call pd_results,$(1))/$$(call revb_field,$$(stage),2).odb,$$(pd_$$(call revb_field,$$(stage),3)_$(1)),\
  $$(revb_extra_$$(call revb_field,$$(stage),4)))))
$(if $(4),,$(eval $(call pd_step,$(1),3_6_place_repair_timing,$(call pd_results,$(1))/3_5_place_dp.odb,$$(pd_place_$(1)))))

# The tree step reads 3_place.odb, so the placement after its timing repair
# takes that name first.
$(PD_BUILD)/$(1)/stamps/4_1_cts: $(call pd_results,$(1))/3_6_place_repair_timing.odb FORCE
	@$(PD_STAMP) $$@ "4_1_cts" $(call pd_results,$(1))/3_6_place_repair_timing.odb $$(pd_cts_$(1))

$(call pd_results,$(1))/4_1_cts.odb: $(PD_BUILD)/$(1)/stamps/4_1_cts
	cp $(call pd_results,$(1))/3_6_place_repair_timing.odb $(call pd_results,$(1))/3_place.odb
	$$(call pd_orfs,$(1),do-4_1_cts do-4_cts)

# Repair what still fails on the routed layout, then write the final stage
# that the spares start from.
$(PD_BUILD)/$(1)/stamps/6_1_fill: $(call pd_results,$(1))/5_3_fillcell.odb $(PD_FLOW)/eco.tcl $(PD_FLOW)/eco_lib.tcl FORCE
	@$(PD_STAMP) $$@ "6_1_fill" $(call pd_results,$(1))/5_3_fillcell.odb $(PD_FLOW)/eco.tcl $(PD_FLOW)/eco_lib.tcl \
	  $$(pd_route_$(1))

$(call pd_results,$(1))/6_1_fill.odb: $(PD_BUILD)/$(1)/stamps/6_1_fill
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/eco.tcl)

$(call pd_results,$(1))/6_final.odb: $(call pd_results,$(1))/6_1_fill.odb
	$$(call pd_orfs,$(1),do-6_final.sdc do-6_report)

$(eval $(call pd_judge,$(1),3_6_place_repair_timing,3_place.sdc,placement))
$(eval $(call pd_judge,$(1),4_1_cts,4_cts.sdc,placement))
$(eval $(call pd_judge,$(1),5_1_grt,5_1_grt.sdc,global_routing))
$(eval $(call pd_judge,$(1),6_final,6_final.sdc,extraction))

# The tops take release 1.3's exact scan split, the divider's own clock root
# and a clock branch along the channel.
$(call pd_results,$(1))/3_1_place_gp_skip_io.odb: export SCAN_SPLIT = exact
$(call pd_results,$(1))/4_1_cts.odb: export CLOCK_DIVIDER_ROOT = 1
$(call pd_results,$(1))/4_1_cts.odb: export CLOCK_CHANNEL_BRANCHES = channel

.PHONY: $(1)-floorplan $(1)-place $(1)-judge $(1)-cts $(1)-grt $(1)-route $(1)-base
$(1)-floorplan: $(call pd_results,$(1))/2_4_floorplan_pdn.odb
$(1)-place: $(call pd_results,$(1))/3_6_place_repair_timing.odb
$(1)-judge: $(PD_BUILD)/$(1)/judge/3_6_place_repair_timing.png
$(1)-cts: $(PD_BUILD)/$(1)/judge/4_1_cts.figures
$(1)-grt: $(PD_BUILD)/$(1)/judge/5_1_grt.figures
$(1)-route: $(call pd_results,$(1))/5_3_fillcell.odb
$(1)-base: $(PD_BUILD)/$(1)/judge/6_final.figures
endef

# whole scan chains
# Revision A's stitch reads the partition's chain lengths, traced from the
# partition's final netlist.
r14_chains = $(PD_BUILD)/crewkerne_2c/partition_chains.txt
$(r14_chains): $(C2_FINAL)/6_final.v $(PD_FLOW)/crewkerne_2c/partition_chains.py
	mkdir -p $(@D)
	python3 $(PD_FLOW)/crewkerne_2c/partition_chains.py $< $@
$(PD_BUILD)/crewkerne_2c/stamps/3_1_place_gp_skip_io: $(r14_chains)
$(call pd_results,crewkerne_2c)/3_1_place_gp_skip_io.odb: export SCAN_PARTITION_CHAINS = $(r14_chains)

# Revision A lays out the synthesized netlist. Revision B starts from
# revision A's final netlist without its buffers, trees and fill, keeps its
# scan chains, swaps no pins and rebuilds no logic, as in release 1.3, and
# takes every signal pin from revision A's placed layout, so revision A is
# placed and judged first.
r14_pins = $(PD_BUILD)/crewkerne_2c/judge/3_6_place_repair_timing.def
r14_start_b = $(PD_BUILD)/$(r14_top_b)/synth/netlist.v
$(eval $(call r14_top,crewkerne_2c,$(PD_FLOW)/crewkerne_2c/pins.tcl $(PD_FLOW)/crewkerne_2c/scan_whole.tcl \
  $(r14_chains),$(r14_netlist)))
$(eval $(call r14_top,$(r14_top_b),$(PD_FLOW)/crewkerne_b/pins.tcl $(r14_pins),$(r14_start_b),$(revb_place_repair)))
pd_cts_$(r14_top_b) += $(PD_FLOW)/crewkerne_2c/post_cts.tcl
$(r14_pins): $(PD_BUILD)/crewkerne_2c/judge/3_6_place_repair_timing.figures
$(foreach stage,3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp \
  3_6_place_repair_timing,$(PD_BUILD)/$(r14_top_b)/stamps/$(stage)): $(r14_pins)

$(r14_start_b): $(call pd_results,crewkerne_2c)/6_final.odb $(revb_start_script)
	mkdir -p $(@D)
	$(call pd_orfs,$(r14_top_b),run RUN_SCRIPT=$(revb_start_script) RUN_LOG_NAME_STEM=start_netlist \
	  START_LAYOUT=$< START_NETLIST=$@)

$(PD_BUILD)/$(r14_top_b)/stamps/3_6_place_repair_timing: $(call pd_results,$(r14_top_b))/3_5_place_dp.odb FORCE
	@$(PD_STAMP) $@ "3_6_place_repair_timing" $(call pd_results,$(r14_top_b))/3_5_place_dp.odb \
	  $(pd_place_$(r14_top_b))

$(call pd_results,$(r14_top_b))/3_6_place_repair_timing.odb: $(PD_BUILD)/$(r14_top_b)/stamps/3_6_place_repair_timing
	$(call pd_orfs,$(r14_top_b),run RUN_SCRIPT=$(revb_place_repair) RUN_LOG_NAME_STEM=3_6_place_repair_timing)

# spares
# Each top takes release 1.2's spare stage on its final layout, with the
# cluster count set for its own placeable area: the column to the
# partitions' west edge, and the channel. Revision B's bus outputs then take
# release 1.3's hold step.
R14_VARIANT = r14
R12_GRID_crewkerne_2c = --grid 0,0,280.80,2177.28:11 --grid rest:3 --trunk '^clock_(trunk|channel)_'
R12_GRID_$(r14_top_b) = --grid 0,0,199.68,2177.28:11 --grid rest:3 --trunk '^clock_(trunk|channel)_'
r14_final = $(call r12_results,$(1),$(R14_VARIANT))

# Spares on one top: $(1) level, $(2) the spare stage's result.
define r14_spares
$(eval $(call r12_plan_rule,$(1),$(call pd_results,$(1))/6_final.def))
$(call pd_results,$(1))/6_final.def: $(call pd_results,$(1))/6_final.odb

$(call r14_final,$(1))/6_0_start.odb: $(call pd_results,$(1))/6_final.odb
	mkdir -p $$(@D) $(PD_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/$(R14_VARIANT)
	cp $(call pd_results,$(1))/6_final.sdc $$(@D)/6_0_start.sdc
	cp $(call pd_results,$(1))/6_final.sdc $$(@D)/5_route.sdc
	cp $$< $$@

$(PD_BUILD)/$(1)/stamps/$(R14_VARIANT)_6_1_spares: $(call r14_final,$(1))/6_0_start.odb $(call r12_plan,$(1)) FORCE
	@$(PD_STAMP) $$@ "$(R14_VARIANT)_6_1_spares" $(call r14_final,$(1))/6_0_start.odb $(call r12_plan,$(1)) \
	  $(PD_FLOW)/spares.tcl $(PD_FLOW)/eco_lib.tcl $$(pd_route_$(1)) $(r14_views)

$(call r14_final,$(1))/$(2).odb: $(PD_BUILD)/$(1)/stamps/$(R14_VARIANT)_6_1_spares
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/spares.tcl RUN_LOG_NAME_STEM=6_spares \
	  FLOW_VARIANT=$(R14_VARIANT) SPARE_PLAN=$(call r12_plan,$(1)) SPARE_OUT=$(2))

$(call r14_final,$(1))/6_final.odb: $(call r14_final,$(1))/6_1_fill.odb
	$$(call pd_orfs,$(1),do-6_final.sdc do-6_report FLOW_VARIANT=$(R14_VARIANT))

$(call r14_final,$(1))/6_final.gds: $(call r14_final,$(1))/6_final.odb $(R14_PARTITION_GDS)
	$$(call pd_orfs,$(1),do-gds FLOW_VARIANT=$(R14_VARIANT))

$(PD_BUILD)/$(1)/judge/$(R14_VARIANT)_final.png: $(call r14_final,$(1))/6_final.odb
	PICTURE_LEFS="$($(1)_LEFS)" PICTURE_DEF=$(call r14_final,$(1))/6_final.def \
	  PICTURE_PNG=$$@ PICTURE_PIXELS=$($(1)_PICTURE_PIXELS) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(PD_CPUS) openroad -exit $(PD_FLOW)/picture.tcl

.PHONY: $(1)-spares $(1)-final
$(1)-spares: $(PD_BUILD)/$(1)/judge/$(R14_VARIANT)_final.png
$(1)-final: $(call r14_final,$(1))/6_final.gds $(PD_BUILD)/$(1)/judge/$(R14_VARIANT)_final.png
endef
$(eval $(call r14_spares,crewkerne_2c,6_1_fill))
$(eval $(call r14_spares,$(r14_top_b),6_1_spares))

# Revision B's bus outputs that hold timing in scan shift at the fast corner
# finds under 0.05 ns take a delay cell, by release 1.3's step and settings.
R14_TOP_B = $(call r14_final,$(r14_top_b))
R14_HOLD_SETTINGS = PORT_HOLD_CELL=sg13g2_dlygate4sd1_1 PORT_HOLD_PORTS="axi_* ahb_*" PORT_HOLD_MARGIN=0.050 \
  PORT_HOLD_SDC=$(PD_FLOW)/sdc/crewkerne_shift.sdc
$(PD_BUILD)/$(r14_top_b)/stamps/$(R14_VARIANT)_6_1_hold: $(R14_TOP_B)/6_1_spares.odb FORCE
	@$(PD_STAMP) $@ '$(R14_VARIANT)_6_1_hold $(R14_HOLD_SETTINGS)' $(R14_TOP_B)/6_1_spares.odb $(PD_FLOW)/port_hold.tcl \
	  $(PD_FLOW)/eco_lib.tcl $(PD_FLOW)/sdc/crewkerne_shift.sdc $(pd_route_$(r14_top_b)) $(LAYOUT_SETTINGS)

$(R14_TOP_B)/6_1_fill.odb: $(PD_BUILD)/$(r14_top_b)/stamps/$(R14_VARIANT)_6_1_hold
	$(call pd_orfs,$(r14_top_b),run RUN_SCRIPT=$(PD_FLOW)/port_hold.tcl RUN_LOG_NAME_STEM=6_hold \
	  FLOW_VARIANT=$(R14_VARIANT) $(R14_HOLD_SETTINGS))

.PHONY: crewkerne_2c-synth
crewkerne_2c-synth: $(r14_netlist)
