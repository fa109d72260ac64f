# Release 1.3: both revisions laid out again from the power-recovery RTL on
# release 1.2's floorplans, with release 1.2's spares

# The 1.3 RTL is release 1.1's with the modules of rtl_1_3/ in place of
# theirs.
R13_BUILD = $(PD_BUILD)/release_1_3
R13_MODULES = $(notdir $(wildcard $(PD_ROOT)/rtl_1_3/*.sv))
RTL_1_3_FILES = $(foreach file,$(RTL_1_1_FILES),$(if $(filter $(notdir $(file)),$(R13_MODULES)),\
  $(PD_ROOT)/rtl_1_3/$(notdir $(file)),$(file)))

# The 1.3 levels are laid out by release 1.0's rules and settings, so on
# release 1.2's floorplans, in a build of their own: make runs itself there
# with the 1.3 RTL, and the rules below then apply inside that build.
R13_VARIANT = r13
.PHONY: release-1.3-layouts
release_1_3_tree = $(MAKE) --no-print-directory $(1) PD_BUILD=$(R13_BUILD) RTL_FILES="$(RTL_1_3_FILES)" \
  RELEASE_1_3_TREE=1 R13_PINS_BUILD=$(PD_BUILD)
.PHONY: release-1.3-partitions
release-1.3-layouts:
	@$(call release_1_3_tree,release-1.3-tree)

release-1.3-partitions:
	@$(call release_1_3_tree,release-1.3-partition-tree)

# The partition's synthesis alone, which another tree may share.
.PHONY: release-1.3-synth
release-1.3-synth:
	@$(call release_1_3_tree,crew_core-synth)

.PHONY: release-1.3-cts-views
release-1.3-cts-views:
	@$(call release_1_3_tree,release-1.3-cts-views-tree)

ifdef RELEASE_1_3_TREE
include $(PD_FLOW)/crewkerne/release_1_3.mk

# Spares go on each level by release 1.2's stage, with sites on 1.3's fill,
# and each partition is repaired to a setup margin of 20 ps by sign-off's
# extraction after them.
R12_MARGIN_$(R13_VARIANT) = 0.020

# A partition's cluster centres are drawn onto fill that holds a flop, since
# on revision A's 1.3 layout a centre amid dense logic left its flop 52 um
# off and the flop's reach at 151.4 um, over the 150 um bar.
R12_GRID_crew_core += --flop-reach
R12_GRID_$(revb_core) += --flop-reach

# Release 1.4's revision A partition takes 48 clusters, as the derivative's
# partition does. With 40 on its layout a clock buffer lay 151.2 um from the
# nearest mux2 spare, over the 150 um bar. The plan judges reach from each
# cluster's flop, and the gates around it lie up to 32 um further out, so a
# plan within 140 um (44 clusters) still left a cell 150.7 um from an a21oi.
# At 48 the farthest cell, beside the checkpoint memory, is 148.9 um from a
# nor3, as with 40.
ifeq ($(R13_VARIANT),r14)
R12_GRID_crew_core = --grid rest:48 --flop-reach
endif

# Release 1.4's partitions keep spare sites free from the floorplan to fill,
# as the derivative's partition does.
ifeq ($(R13_VARIANT),r14)
include $(PD_FLOW)/spare_sites.mk
define r14_spare_sites
pd_floorplan_$(1) += $(PD_FLOW)/spare_sites.mk $(PD_FLOW)/spare_sites.tcl
pd_route_$(1) += $(PD_FLOW)/spare_sites.mk $(PD_FLOW)/spare_sites_free.tcl
$(call pd_results,$(1))/2_3_floorplan_tapcell.odb: export POST_TAPCELL_TCL = $(PD_FLOW)/spare_sites.tcl
$(call pd_results,$(1))/5_3_fillcell.odb: export PRE_FILLCELL_TCL = $(PD_FLOW)/spare_sites_free.tcl
endef
$(foreach level,crew_core $(revb_core),$(eval $(call r14_spare_sites,$(level))))
endif

# Each level's pins are placed where its release 1.2 final layout has them,
# by revision B's pin script, since the pin placer orders them by where the
# new logic lies.
R13_PINS_crew_core = $(R13_PINS_BUILD)/crew_core/results/ihp-sg13g2/crew_core/r12/6_final.def
R13_PINS_$(revb_core) = $(R13_PINS_BUILD)/$(revb_core)/results/ihp-sg13g2/crewkerne_b/crew_core/r12/6_final.def
R13_PINS_crewkerne = $(R13_PINS_BUILD)/crewkerne/results/ihp-sg13g2/crewkerne/r12/6_final.def
R13_PINS_$(revb_top) = $(R13_PINS_BUILD)/$(revb_top)/results/ihp-sg13g2/crewkerne_b/r12/6_final.def
define r13_pins
pd_place_$(1) += $(R13_PINS_$(1)) $(PD_FLOW)/crewkerne_b/pins.tcl
$(call pd_results,$(1))/3_2_place_iop.odb: export PRE_IO_PLACEMENT_TCL = $(PD_FLOW)/crewkerne_b/pins.tcl
$(call pd_results,$(1))/3_2_place_iop.odb: export REVISION_A_PINS = $(R13_PINS_$(1))
endef
$(foreach level,crew_core $(revb_core) crewkerne $(revb_top),$(eval $(call r13_pins,$(level))))
r13_start = $(call pd_results,$(1))
$(foreach level,crew_core $(revb_core) crewkerne $(revb_top),$(eval $(call r12_plan_rule,$(level),$(call r13_start,$(level))/6_final.def)))
r13_views_crewkerne = PARTITION_VIEWS=$(call r12_results,crew_core,$(R13_VARIANT))
r13_views_$(revb_top) = PARTITION_VARIANT=$(R13_VARIANT)
$(eval $(call r12_partition,crew_core,$(R13_VARIANT),$(call r13_start,crew_core),$(call r10_parasitics,crew_core),crew_core))
$(eval $(call r12_partition,$(revb_core),$(R13_VARIANT),$(call r13_start,$(revb_core)),$(call r10_parasitics,$(revb_core)),crewkerne_b_core))
$(eval $(call r12_top,crewkerne,crew_core,$(r13_views_crewkerne),$(R13_VARIANT),$(call r13_start,crewkerne)))
$(eval $(call r12_top,$(revb_top),$(revb_core),$(r13_views_$(revb_top)),$(R13_VARIANT),$(call r13_start,$(revb_top)),6_1_spares))

# Revision B's top takes a hold delay on those bus outputs that hold timing
# in scan shift at the fast corner finds under 0.05 ns, after its spares.
# The flow's timer, as the flat check's, counts an output's shift budget from
# the late arrival at the lockup latch that the budget refers to, where
# sign-off's counts from the early one, and on release 1.3's first layout 16
# outputs missed hold by up to 0.030 ns by that reading. Such an output's
# buffer becomes a delay cell, which the outputs' functional budgets of 7.8
# and 3.9 ns leave room for.
R13_TOP_B = $(call r12_results,$(revb_top),$(R13_VARIANT))
R13_HOLD_SETTINGS = PORT_HOLD_CELL=sg13g2_dlygate4sd1_1 PORT_HOLD_PORTS="axi_* ahb_*" PORT_HOLD_MARGIN=0.050 \
  PORT_HOLD_SDC=$(PD_FLOW)/sdc/crewkerne_shift.sdc
$(PD_BUILD)/$(revb_top)/stamps/$(R13_VARIANT)_6_1_hold: $(R13_TOP_B)/6_1_spares.odb FORCE
	@$(PD_STAMP) $@ '$(R13_VARIANT)_6_1_hold $(R13_HOLD_SETTINGS)' $(R13_TOP_B)/6_1_spares.odb $(PD_FLOW)/port_hold.tcl \
	  $(PD_FLOW)/eco_lib.tcl $(PD_FLOW)/sdc/crewkerne_shift.sdc $(pd_route_$(revb_top)) $(LAYOUT_SETTINGS)

$(R13_TOP_B)/6_1_fill.odb: $(PD_BUILD)/$(revb_top)/stamps/$(R13_VARIANT)_6_1_hold
	$(call pd_orfs,$(revb_top),run RUN_SCRIPT=$(PD_FLOW)/port_hold.tcl RUN_LOG_NAME_STEM=6_hold \
	  FLOW_VARIANT=$(R13_VARIANT) $(r13_views_$(revb_top)) $(R13_HOLD_SETTINGS))

# Each top's clock-tree stage as a netlist with the placement's estimate of
# its wires, so that the power check can price the tree before routing.
define r13_cts_views
$(PD_BUILD)/$(1)/cts_views/4_cts.v: $(call pd_results,$(1))/4_cts.odb $(PD_FLOW)/stage_power_views.tcl
	mkdir -p $$(@D)
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/stage_power_views.tcl RUN_LOG_NAME_STEM=cts_views \
	  STAGE=4_cts STAGE_VIEWS=$$(@D))
endef
$(foreach level,crewkerne $(revb_top),$(eval $(call r13_cts_views,$(level))))

.PHONY: release-1.3-cts-views-tree
release-1.3-cts-views-tree: $(foreach level,crewkerne $(revb_top),$(PD_BUILD)/$(level)/cts_views/4_cts.v)

.PHONY: release-1.3-tree release-1.3-partition-tree
release-1.3-partition-tree: $(foreach level,crew_core $(revb_core),\
  $(foreach view,crew_core.lef crew_core_slow.lib crew_core_fast.lib crew_core_typ.lib,$(call r12_results,$(level),$(R13_VARIANT))/$(view)) \
  $(PD_BUILD)/$(level)/$(R13_VARIANT)_parasitics/parasitics/slow_1p08V_125C.spef \
  $(PD_BUILD)/$(level)/judge/3_6_place_repair_timing.figures)

release-1.3-tree: $(foreach level,crewkerne $(revb_top),$(call r12_results,$(level),$(R13_VARIANT))/6_final.gds) \
  $(foreach level,crew_core $(revb_core) crewkerne $(revb_top),$(PD_BUILD)/$(level)/judge/3_6_place_repair_timing.figures) \
  $(foreach level,crew_core $(revb_core),$(PD_BUILD)/$(level)/$(R13_VARIANT)_parasitics/parasitics/slow_1p08V_125C.spef)
endif
