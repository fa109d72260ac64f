# Release 1.2: spare cells on every level of release 1.1, and the trial's
# start, release 1.0's partitions with the same spares

R12_BUILD = $(PD_BUILD)/release_1_2
R12_MARGIN_mo0 = 0.020
R12_MARGIN_r12 = 0.0
r12_results = $(PD_BUILD)/$(1)/results/ihp-sg13g2/$(1)/$(2)
r12_plan = $(R12_BUILD)/$(1)/spares.tcl
R12_LEF = $(PD_KIT)/lef/sg13g2_stdcell.lef

# Spare plans. A partition's spares go only where both release 1.0's and
# release 1.1's layouts hold fill, so that the trial puts the same spares
# in the same sites. The top's column and channels get counts of their own.
R12_GRID_crew_core = --grid rest:40
R12_GRID_$(revb_core) = --grid rest:40
R12_GRID_crewkerne = --grid 0,0,232.32,2646:11 --grid rest:6 --trunk '^clock_(trunk|channel)_'
R12_GRID_$(revb_top) = --grid 0,0,180.48,2646:11 --grid rest:6 --trunk '^clock_(trunk|channel)_'

define r12_plan_rule
$(R12_BUILD)/$(1)/stamps/spare_plan: FORCE
	@$(PD_STAMP) $$@ "$$(R12_GRID_$(1))"

$(call r12_plan,$(1)): $(2) $(PD_ROOT)/scripts/spare_plan.py $(R12_BUILD)/$(1)/stamps/spare_plan
	mkdir -p $$(@D)
	python3 $(PD_ROOT)/scripts/spare_plan.py $(addprefix --def ,$(2)) --lef $(R12_LEF) $$(R12_GRID_$(1)) \
	  --tcl $$@ --summary $$(@D)/spares.txt
endef

# Release 1.3's build lays out its own levels under the same names and
# plans its spares on its own layouts, so these rules stay out of it.
ifndef RELEASE_1_3_TREE
r12_plan_defs = $(call r11_results,$(1))/6_final.def $(call pd_results,$(1))/6_final.def
$(foreach level,crew_core $(revb_core),$(eval $(call r12_plan_rule,$(level),$(call r12_plan_defs,$(level)))))
$(foreach level,crewkerne $(revb_top),$(eval $(call r12_plan_rule,$(level),$(call r11_results,$(level))/6_final.def)))
endif

# Spares on a partition: $(1) level, $(2) variant, $(3) the final layout it
# starts from, $(4) sign-off's parasitics of that layout, $(5) sign-off
# configuration. The spares stage is timed by sign-off's extraction and
# repaired to the variant's setup margin, then finished as the stock flow
# does.
define r12_partition
$(call r12_results,$(1),$(2))/6_0_start.odb: $(3)/6_final.odb
	mkdir -p $$(@D) $(PD_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/$(2)
	cp $(3)/6_final.sdc $$(@D)/6_0_start.sdc
	cp $(3)/6_final.sdc $$(@D)/5_route.sdc
	cp $$< $$@

$(PD_BUILD)/$(1)/stamps/$(2)_6_1_spares: $(call r12_results,$(1),$(2))/6_0_start.odb $(call r12_plan,$(1)) \
  $(4)/slow_1p08V_125C.spef FORCE
	@$(PD_STAMP) $$@ "$(2)_6_1_spares" $(call r12_results,$(1),$(2))/6_0_start.odb $(call r12_plan,$(1)) \
	  $(PD_FLOW)/spares.tcl $(PD_FLOW)/eco_lib.tcl $$(pd_route_$(1)) $(LAYOUT_SETTINGS)

$(call r12_results,$(1),$(2))/6_1_spares.odb: $(PD_BUILD)/$(1)/stamps/$(2)_6_1_spares
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/spares.tcl RUN_LOG_NAME_STEM=6_spares \
	  FLOW_VARIANT=$(2) SPARE_PLAN=$(call r12_plan,$(1)) SPARE_OUT=6_1_spares ECO_PARASITICS=$(4))

$(PD_BUILD)/$(1)/$(2)_spares_parasitics/parasitics/slow_1p08V_125C.spef: $(call r12_results,$(1),$(2))/6_1_spares.odb
	cd $(PD_ROOT) && taskset -c $(PD_CPUS) signoff run signoff/$(5).toml -D pd=$(PD_BUILD) \
	  -D def=results/ihp-sg13g2/$(1)/$(2)/6_1_spares.def --only parasitics -j $(PD_THREADS) \
	  --out $(PD_BUILD)/$(1)/$(2)_spares_parasitics

$(PD_BUILD)/$(1)/stamps/$(2)_6_1_fill: $(call r12_results,$(1),$(2))/6_1_spares.odb \
  $(PD_BUILD)/$(1)/$(2)_spares_parasitics/parasitics/slow_1p08V_125C.spef FORCE
	@$(PD_STAMP) $$@ "$(2)_6_1_fill $(R12_MARGIN_$(2))" $(call r12_results,$(1),$(2))/6_1_spares.odb \
	  $(PD_BUILD)/$(1)/$(2)_spares_parasitics/parasitics/slow_1p08V_125C.spef \
	  $(PD_FLOW)/eco_margin.tcl $(PD_FLOW)/eco_lib.tcl $$(pd_route_$(1)) $(LAYOUT_SETTINGS)

$(call r12_results,$(1),$(2))/6_1_fill.odb: $(PD_BUILD)/$(1)/stamps/$(2)_6_1_fill
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/eco_margin.tcl RUN_LOG_NAME_STEM=6_margin \
	  FLOW_VARIANT=$(2) ECO_PARASITICS=$(PD_BUILD)/$(1)/$(2)_spares_parasitics/parasitics \
	  ECO_SETUP_MARGIN=$(R12_MARGIN_$(2)))

$(call r12_results,$(1),$(2))/6_final.odb: $(call r12_results,$(1),$(2))/6_1_fill.odb
	$$(call pd_orfs,$(1),do-6_final.sdc do-6_report FLOW_VARIANT=$(2))

$(call r12_results,$(1),$(2))/6_final.gds: $(call r12_results,$(1),$(2))/6_final.odb
	$$(call pd_orfs,$(1),do-gds FLOW_VARIANT=$(2))

# sign-off's extraction of the final layout, for its views and the trial
$(PD_BUILD)/$(1)/$(2)_parasitics/parasitics/slow_1p08V_125C.spef: $(call r12_results,$(1),$(2))/6_final.odb
	cd $(PD_ROOT) && taskset -c $(PD_CPUS) signoff run signoff/$(5).toml -D pd=$(PD_BUILD) \
	  -D def=results/ihp-sg13g2/$(1)/$(2)/6_final.def --only parasitics -j $(PD_THREADS) \
	  --out $(PD_BUILD)/$(1)/$(2)_parasitics

$(call r12_results,$(1),$(2))/crew_core_%.lib: $(call r12_results,$(1),$(2))/6_final.odb \
  $(PD_BUILD)/$(1)/$(2)_parasitics/parasitics/slow_1p08V_125C.spef $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS)
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/views.tcl FLOW_VARIANT=$(2) \
	  VIEW_SOURCE=6_final CORNERS=$$* VIEW_PARASITICS=$(PD_BUILD)/$(1)/$(2)_parasitics/parasitics)

$(call r12_results,$(1),$(2))/crew_core.lef: $(call r12_results,$(1),$(2))/crew_core_slow.lib
$(call r12_results,$(1),$(2))/crew_core_fast.lib: $(call r12_results,$(1),$(2))/crew_core_slow.lib
$(call r12_results,$(1),$(2))/crew_core_typ.lib: $(call r12_results,$(1),$(2))/crew_core_fast.lib
endef

r12_start_parasitics = $(PD_BUILD)/$(1)/$(R11_VARIANT)_view_parasitics/parasitics
r10_parasitics = $(PD_BUILD)/$(1)/view_parasitics/parasitics
ifndef RELEASE_1_3_TREE
$(eval $(call r12_partition,crew_core,r12,$(call r11_results,crew_core),$(call r12_start_parasitics,crew_core),crew_core))
$(eval $(call r12_partition,$(revb_core),r12,$(call r11_results,$(revb_core)),$(call r12_start_parasitics,$(revb_core)),crewkerne_b_core))
$(eval $(call r12_partition,crew_core,mo0,$(call pd_results,crew_core),$(call r10_parasitics,crew_core),crew_core))
$(eval $(call r12_partition,$(revb_core),mo0,$(call pd_results,$(revb_core)),$(call r10_parasitics,$(revb_core)),crewkerne_b_core))
endif

# Spares on a top, which is then streamed with its partition of the same
# variant: $(1) level, $(2) its partition's level, $(3) how the top's
# settings are told where that partition's views lie, $(4) variant, $(5) the
# final layout it starts from, $(6) the spare stage's result if a repair
# follows it.
define r12_top
$(call r12_results,$(1),$(4))/6_0_start.odb: $(5)/6_final.odb
	mkdir -p $$(@D) $(PD_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/$(4)
	cp $(5)/6_final.sdc $$(@D)/6_0_start.sdc
	cp $(5)/6_final.sdc $$(@D)/5_route.sdc
	cp $$< $$@

$(PD_BUILD)/$(1)/stamps/$(4)_6_1_fill: $(call r12_results,$(1),$(4))/6_0_start.odb $(call r12_plan,$(1)) \
  $(foreach view,crew_core.lef crew_core_slow.lib crew_core_fast.lib crew_core_typ.lib,$(call r12_results,$(2),$(4))/$(view)) FORCE
	@$(PD_STAMP) $$@ "$(4)_6_1_fill" $(call r12_results,$(1),$(4))/6_0_start.odb $(call r12_plan,$(1)) \
	  $(PD_FLOW)/spares.tcl $(PD_FLOW)/eco_lib.tcl $$(pd_route_$(1)) $(LAYOUT_SETTINGS) \
	  $(foreach view,crew_core.lef crew_core_slow.lib crew_core_fast.lib crew_core_typ.lib,$(call r12_results,$(2),$(4))/$(view))

$(call r12_results,$(1),$(4))/$(or $(6),6_1_fill).odb: $(PD_BUILD)/$(1)/stamps/$(4)_6_1_fill
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/spares.tcl RUN_LOG_NAME_STEM=6_spares \
	  FLOW_VARIANT=$(4) SPARE_PLAN=$(call r12_plan,$(1)) SPARE_OUT=$(or $(6),6_1_fill) $(3))

$(call r12_results,$(1),$(4))/6_final.odb: $(call r12_results,$(1),$(4))/6_1_fill.odb
	$$(call pd_orfs,$(1),do-6_final.sdc do-6_report FLOW_VARIANT=$(4) $(3))

$(call r12_results,$(1),$(4))/6_final.gds: $(call r12_results,$(1),$(4))/6_final.odb \
  $(call r12_results,$(2),$(4))/6_final.gds
	$$(call pd_orfs,$(1),do-gds FLOW_VARIANT=$(4) $(3))
endef

ifndef RELEASE_1_3_TREE
$(eval $(call r12_top,crewkerne,crew_core,PARTITION_VIEWS=$(call r12_results,crew_core,r12),r12,$(call r11_results,crewkerne)))
$(eval $(call r12_top,$(revb_top),$(revb_core),PARTITION_VARIANT=r12,r12,$(call r11_results,$(revb_top))))
endif

.PHONY: release-1.2-layouts trial-starts
release-1.2-layouts: $(foreach level,crewkerne $(revb_top),$(call r12_results,$(level),r12)/6_final.gds)
trial-starts: $(foreach level,crew_core $(revb_core),$(call r12_results,$(level),mo0)/6_final.gds \
  $(PD_BUILD)/$(level)/mo0_parasitics/parasitics/slow_1p08V_125C.spef)
