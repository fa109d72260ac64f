# Partition crew_core_2c in the derivative's build tree

# The level lays out release 1.3's partition netlist (module crew_core) on the
# derivative's floorplan, with release 1.3's constraints and settings.
c2_dir = $(PD_FLOW)/crew_core_2c
c2_results = $(call pd_results,crew_core_2c)
crew_core_2c_LEFS = $(crew_core_LEFS)
crew_core_2c_PICTURE_PIXELS = 320.0

# netlist
# The netlist is the three-core 1.4 partition's synthesis, made in that
# tree beside this one with the same RTL, so both share one synthesis.
C2_SOURCE_NETLIST = $(R13_TREE_BUILD)/crew_core/synth/netlist.v
$(C2_SOURCE_NETLIST): FORCE
	@$(MAKE) --no-print-directory $@ PD_BUILD=$(R13_TREE_BUILD) \
	  RTL_FILES="$(filter-out %/crewkerne_2c.sv,$(RTL_FILES))" RELEASE_1_4_TREE= RELEASE_1_3_TREE=1 \
	  R13_PINS_BUILD=$(R13_TREE_PINS) R13_VARIANT=$(R13_TREE_VARIANT)

$(PD_BUILD)/crew_core_2c/synth/netlist.v: $(C2_SOURCE_NETLIST)
	mkdir -p $(@D)
	cp $< $@
	sha256sum $< $@

# stage inputs
# The island and grid settings enter the floorplan stamps through a stamp of
# their own.
C2_ISLAND_STAMP = $(PD_BUILD)/crew_core_2c/stamps/island
$(C2_ISLAND_STAMP): FORCE
	@$(PD_STAMP) $@ "$(CKPT_ISLAND) $(CKPT_ISLAND_GAP) $(CKPT_ISLAND_ENDS) $(C2_GRID_STACK)"

pd_config_crew_core_2c = $(pd_config_crew_core) $(c2_dir)/config.mk
pd_floorplan_crew_core_2c = $(pd_floorplan_crew_core) $(c2_dir)/config.mk $(c2_dir)/floorplan.mk \
  $(c2_dir)/macros.tcl $(PD_FLOW)/crew_core/pdn.tcl $(c2_dir)/pdn.tcl $(c2_dir)/stagger.tcl \
  $(PD_FLOW)/spare_sites.mk $(PD_FLOW)/spare_sites.tcl $(C2_ISLAND_STAMP)
pd_place_crew_core_2c = $(pd_config_crew_core_2c) $(PD_FLOW)/place.mk $(PD_FLOW)/crew_core/place.mk \
  $(c2_dir)/place.mk $(c2_dir)/pins.tcl $(PD_FLOW)/bus_groups.tcl $(PD_FLOW)/scan_stitch.tcl
pd_cts_crew_core_2c = $(pd_cts_crew_core) $(c2_dir)/config.mk
pd_route_crew_core_2c = $(pd_route_crew_core) $(c2_dir)/config.mk $(PD_FLOW)/spare_sites.mk $(PD_FLOW)/spare_sites_free.tcl

$(foreach stage,2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn,\
  $(PD_BUILD)/crew_core_2c/stamps/$(stage)): $(C2_ISLAND_STAMP)

# synthesis stage
$(PD_BUILD)/crew_core_2c/stamps/1_synth: $(PD_BUILD)/crew_core_2c/synth/netlist.v FORCE
	@$(PD_STAMP) $@ "1_synth" $(PD_BUILD)/crew_core_2c/synth/netlist.v $(pd_config_crew_core_2c)

$(c2_results)/1_synth.odb: $(PD_BUILD)/crew_core_2c/stamps/1_synth
	mkdir -p $(c2_results)
	cp $(PD_BUILD)/crew_core_2c/synth/netlist.v $(c2_results)/1_2_yosys.v
	echo "source $(PD_FLOW)/sdc/crew_core_layout.sdc" >$(c2_results)/1_2_yosys.sdc
	$(call pd_orfs,crew_core_2c,do-1_synth)

# floorplan and placement
$(eval $(call pd_step,crew_core_2c,2_1_floorplan,$(c2_results)/1_synth.odb,$$(pd_floorplan_crew_core_2c)))
$(eval $(call pd_step,crew_core_2c,2_2_floorplan_macro,$(c2_results)/2_1_floorplan.odb,$$(pd_floorplan_crew_core_2c)))
$(eval $(call pd_step,crew_core_2c,2_3_floorplan_tapcell,$(c2_results)/2_2_floorplan_macro.odb,$$(pd_floorplan_crew_core_2c)))
$(eval $(call pd_step,crew_core_2c,2_4_floorplan_pdn,$(c2_results)/2_3_floorplan_tapcell.odb,$$(pd_floorplan_crew_core_2c),do-2_floorplan do-2_floorplan.sdc))
$(eval $(call pd_step,crew_core_2c,3_1_place_gp_skip_io,$(c2_results)/2_4_floorplan_pdn.odb,$$(pd_place_crew_core_2c)))
$(eval $(call pd_step,crew_core_2c,3_2_place_iop,$(c2_results)/3_1_place_gp_skip_io.odb,$$(pd_place_crew_core_2c)))
$(eval $(call pd_step,crew_core_2c,3_3_place_gp,$(c2_results)/3_2_place_iop.odb,$$(pd_place_crew_core_2c)))
$(eval $(call pd_step,crew_core_2c,3_4_place_resized,$(c2_results)/3_3_place_gp.odb,$$(pd_place_crew_core_2c)))
$(eval $(call pd_step,crew_core_2c,3_5_place_dp,$(c2_results)/3_4_place_resized.odb,$$(pd_place_crew_core_2c),do-3_place do-3_place.sdc))
$(eval $(call pd_step,crew_core_2c,3_6_place_repair_timing,$(c2_results)/3_5_place_dp.odb,$$(pd_place_crew_core_2c)))

# clock tree, which reads the repaired placement as 3_place.odb
$(PD_BUILD)/crew_core_2c/stamps/4_1_cts: $(c2_results)/3_6_place_repair_timing.odb FORCE
	@$(PD_STAMP) $@ "4_1_cts" $(c2_results)/3_6_place_repair_timing.odb $(pd_cts_crew_core_2c)

$(c2_results)/4_1_cts.odb: $(PD_BUILD)/crew_core_2c/stamps/4_1_cts
	cp $(c2_results)/3_6_place_repair_timing.odb $(c2_results)/3_place.odb
	$(call pd_orfs,crew_core_2c,do-4_1_cts do-4_cts)

# global route
$(eval $(call pd_step,crew_core_2c,5_1_grt,$(c2_results)/4_1_cts.odb,$$(pd_route_crew_core_2c)))

$(eval $(call pd_judge,crew_core_2c,3_6_place_repair_timing,3_place.sdc,placement))
$(eval $(call pd_judge,crew_core_2c,5_1_grt,5_1_grt.sdc,global_routing))

# Map the gcells that the global route leaves over their adjusted capacity
# once the repairs after it are routed.
C2_JUDGE = $(PD_BUILD)/crew_core_2c/judge
C2_CONGESTION = $(PD_BUILD)/crew_core_2c/reports/ihp-sg13g2/crew_core_2c/base/congestion_post_recover_power.rpt
$(C2_JUDGE)/5_1_grt.congestion.png: $(C2_JUDGE)/5_1_grt.figures $(c2_dir)/congestion_map.py
	python3 $(c2_dir)/congestion_map.py $(C2_CONGESTION) $(C2_JUDGE)/5_1_grt.def $@ 2.0 \
	  $(filter $(PD_SRAM_VIEWS)/%,$(crew_core_LEFS))

# detailed route
$(eval $(call pd_step,crew_core_2c,5_2_route,$(c2_results)/5_1_grt.odb,$$(pd_route_crew_core_2c)))
$(eval $(call pd_step,crew_core_2c,5_3_fillcell,$(c2_results)/5_2_route.odb,$$(pd_route_crew_core_2c),do-5_route do-5_route.sdc))
$(eval $(call pd_judge,crew_core_2c,5_3_fillcell,5_route.sdc,extraction))

# sign-off's extraction of a layout: $(1) its DEF below the level's folder,
# $(2) the name of the run
c2_parasitics = $(PD_BUILD)/crew_core_2c/$(1)_parasitics/parasitics
define c2_extraction
cd $(PD_ROOT) && taskset -c $(PD_CPUS) signoff run signoff/crew_core_2c.toml -D pd=$(PD_BUILD) \
  -D def=$(1) --only parasitics -j $(PD_THREADS) --out $(PD_BUILD)/crew_core_2c/$(2)_parasitics
endef

# routed repair
# The routed layout is repaired on sign-off's parasitics of each corner, as
# release 1.3's partition is.
$(call c2_parasitics,eco)/slow_1p08V_125C.spef: $(C2_JUDGE)/5_3_fillcell.figures
	$(call c2_extraction,judge/5_3_fillcell.def,eco)

$(PD_BUILD)/crew_core_2c/stamps/6_1_fill: $(c2_results)/5_3_fillcell.odb $(call c2_parasitics,eco)/slow_1p08V_125C.spef \
  $(PD_FLOW)/eco.tcl $(PD_FLOW)/eco_lib.tcl FORCE
	@$(PD_STAMP) $@ "6_1_fill" $(c2_results)/5_3_fillcell.odb $(call c2_parasitics,eco)/slow_1p08V_125C.spef \
	  $(PD_FLOW)/eco.tcl $(PD_FLOW)/eco_lib.tcl $(pd_route_crew_core_2c) $(LAYOUT_SETTINGS)

$(c2_results)/6_1_fill.odb: $(PD_BUILD)/crew_core_2c/stamps/6_1_fill
	$(call pd_orfs,crew_core_2c,run RUN_SCRIPT=$(PD_FLOW)/eco.tcl ECO_PARASITICS=$(call c2_parasitics,eco))

$(c2_results)/6_final.odb: $(c2_results)/6_1_fill.odb
	$(call pd_orfs,crew_core_2c,do-6_final.sdc do-6_report)

$(call c2_parasitics,view)/slow_1p08V_125C.spef: $(c2_results)/6_final.odb
	$(call c2_extraction,results/ihp-sg13g2/crew_core_2c/base/6_final.def,view)

# spares and margin repair
# Release 1.2's spare stage follows, as on release 1.3's partition, with
# its clusters drawn onto fill that holds a flop and a setup margin of 20 ps
# by sign-off's extraction after them. The count of 48 clusters is set for
# this level's placeable area (983,040 um2 against release 1.3's 950,511
# um2 at 40), to keep the spare reach under its bar of 150 um.
#
# The pin band is 5 um instead of 10. The west edge's input and hold
# buffers leave no fill run that holds a flop within 110 um of the edge's
# middle but two at the edge itself, which a 10 um band cut too short, and
# with those cut the reach stayed at 150.3 um for 48 to 64 clusters.
C2_VARIANT = r14
C2_FINAL = $(call r12_results,crew_core_2c,$(C2_VARIANT))
R12_MARGIN_$(C2_VARIANT) = 0.020
R12_GRID_crew_core_2c = --grid rest:48 --flop-reach --pin-band 5
$(eval $(call r12_plan_rule,crew_core_2c,$(c2_results)/6_final.def))

$(eval $(call r12_partition,crew_core_2c,$(C2_VARIANT),$(c2_results),$(call c2_parasitics,view),crew_core_2c))
$(c2_results)/6_final.def: $(c2_results)/6_final.odb

# routed picture
$(C2_JUDGE)/$(C2_VARIANT)_6_final.png: $(C2_FINAL)/6_final.odb
	PICTURE_LEFS="$(crew_core_2c_LEFS)" PICTURE_DEF=$(C2_FINAL)/6_final.def \
	  PICTURE_PNG=$@ PICTURE_PIXELS=$(crew_core_2c_PICTURE_PIXELS) QT_QPA_PLATFORM=offscreen \
	  taskset -c $(PD_CPUS) openroad -exit $(PD_FLOW)/picture.tcl

# partition views for the tops
# The tops read the abstract and the three timing views from the level's
# base folder. By default these are the views of the final layout with
# sign-off's parasitics. C2_VIEW_SOURCE = 3_6_place_repair_timing writes
# them from the placed stage instead, each corner in a session of its own,
# so that the tops need not wait for a routed partition.
C2_VIEW_SOURCE ?= final
C2_VIEWS = $(c2_results)
C2_VIEW_FILES = $(C2_VIEWS)/crew_core.lef $(foreach corner,slow fast typ,$(C2_VIEWS)/crew_core_$(corner).lib)
C2_PLACED_DEF = $(C2_JUDGE)/3_6_place_repair_timing.def
C2_PLACED_FIGURES = $(C2_JUDGE)/3_6_place_repair_timing.figures

# The views are written again when their source changes.
C2_VIEW_STAMP = $(PD_BUILD)/crew_core_2c/stamps/views
$(C2_VIEW_STAMP): FORCE
	@$(PD_STAMP) $@ "$(C2_VIEW_SOURCE)"

ifeq ($(C2_VIEW_SOURCE),final)
$(C2_VIEW_FILES) &: $(C2_FINAL)/crew_core.lef $(C2_FINAL)/crew_core_slow.lib $(C2_FINAL)/crew_core_fast.lib \
  $(C2_FINAL)/crew_core_typ.lib $(C2_VIEW_STAMP)
	cp $(C2_FINAL)/crew_core.lef $(foreach corner,slow fast typ,$(C2_FINAL)/crew_core_$(corner).lib) $(C2_VIEWS)
else
$(C2_VIEWS)/3_6_place_repair_timing.sdc: $(c2_results)/3_6_place_repair_timing.odb
	cp $(c2_results)/3_place.sdc $@

$(C2_VIEWS)/crew_core_%.lib: $(c2_results)/$(C2_VIEW_SOURCE).odb $(C2_VIEWS)/$(C2_VIEW_SOURCE).sdc \
  $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS) $(C2_VIEW_STAMP)
	$(call pd_orfs,crew_core_2c,run RUN_SCRIPT=$(PD_FLOW)/views.tcl RUN_LOG_NAME_STEM=views_$* \
	  VIEW_SOURCE=$(C2_VIEW_SOURCE) CORNERS=$*)

# Write the fast and typical views after the slow one, whose session also
# writes the abstract, so that no two sessions write it at once.
$(C2_VIEWS)/crew_core.lef $(C2_VIEWS)/crew_core_fast.lib $(C2_VIEWS)/crew_core_typ.lib: $(C2_VIEWS)/crew_core_slow.lib
endif

.PHONY: crew_core_2c-synth crew_core_2c-floorplan crew_core_2c-place crew_core_2c-judge crew_core_2c-grt \
  crew_core_2c-route crew_core_2c-final crew_core_2c-views
crew_core_2c-synth: $(PD_BUILD)/crew_core_2c/synth/netlist.v
crew_core_2c-floorplan: $(c2_results)/2_4_floorplan_pdn.odb
crew_core_2c-place: $(c2_results)/3_6_place_repair_timing.odb
crew_core_2c-judge: $(C2_JUDGE)/3_6_place_repair_timing.png
crew_core_2c-grt: $(C2_JUDGE)/5_1_grt.figures $(C2_JUDGE)/5_1_grt.png $(C2_JUDGE)/5_1_grt.congestion.png
crew_core_2c-views: $(C2_VIEW_FILES) $(C2_PLACED_FIGURES)
crew_core_2c-route: $(C2_JUDGE)/5_3_fillcell.figures
crew_core_2c-final: $(C2_FINAL)/6_final.gds $(PD_BUILD)/crew_core_2c/$(C2_VARIANT)_parasitics/parasitics/slow_1p08V_125C.spef \
  $(C2_JUDGE)/$(C2_VARIANT)_6_final.png $(C2_VIEW_FILES)
