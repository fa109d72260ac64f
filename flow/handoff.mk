# Hand-off views of every level

HANDOFF = $(PD_ROOT)/build/handoff
HANDOFF_CORNERS = slow typ fast
HANDOFF_SIGNOFF = $(PD_ROOT)/build/signoff
HANDOFF_WORK = $(PD_ROOT)/build/handoff_work

# The constraint files name the sign-off run by its folder in the repository
# (build/signoff/LEVEL) and by the commit of the checkout that make builds.
# Take HEAD alone, because the build outputs and run records in the checkout
# may differ from it while the views are written. It is read once and handed
# to the sub-make, since other commits can land during a hand-off.
HANDOFF_COMMIT ?= $(eval HANDOFF_COMMIT := $(shell git -C $(PD_ROOT) rev-parse --verify HEAD))$(HANDOFF_COMMIT)

# The top's abstract and timing views, written like the partition's, one
# corner in a session of its own.
$(call pd_results,crewkerne)/crewkerne_%.lib: $(call pd_results,crewkerne)/6_final.odb \
  $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS)
	$(call pd_orfs,crewkerne,run RUN_SCRIPT=$(PD_FLOW)/views.tcl VIEW_SOURCE=6_final CORNERS=$*)

$(call pd_results,crewkerne)/crewkerne.lef: $(call pd_results,crewkerne)/crewkerne_slow.lib

$(call pd_results,crewkerne_b)/crewkerne_%.lib: $(call pd_results,crewkerne_b)/6_final.odb \
  $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS)
	$(call pd_orfs,crewkerne_b,run RUN_SCRIPT=$(PD_FLOW)/views.tcl VIEW_SOURCE=6_final CORNERS=$*)

# release 1.1's top views, from the top streamed again with its patched
# partition: $(1) level, $(2) how its settings find that partition's views
define handoff_r11_top_views
$(call r11_results,$(1))/crewkerne_%.lib: $(call r11_results,$(1))/6_final.gds \
  $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS)
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/views.tcl FLOW_VARIANT=$(R11_VARIANT) $(2) \
	  VIEW_SOURCE=6_final CORNERS=$$*)

$(call r11_results,$(1))/crewkerne.lef: $(call r11_results,$(1))/crewkerne_slow.lib
endef
$(eval $(call handoff_r11_top_views,crewkerne,PARTITION_VIEWS=$(call r11_results,crew_core)))
$(eval $(call handoff_r11_top_views,$(revb_top),PARTITION_VARIANT=$(R11_VARIANT)))

# Collect one level's views: $(1) name of the hand-off folder, $(2) layout
# level, $(3) design name, $(4) sign-off configuration name, $(5) folder of
# the partition's timing views (empty for a partition), $(6) revision, $(7)
# folder of the level's final layout and views.
define handoff_level
HANDOFF_SDC_ENV_$(1) = HANDOFF_TOP=$(3) HANDOFF_LAYOUT=$(HANDOFF_SIGNOFF)/$(4) \
  HANDOFF_RUN=build/signoff/$(4) HANDOFF_COMMIT=$$(HANDOFF_COMMIT) \
  HANDOFF_PARTITION_VIEWS=$(strip $(5)) HANDOFF_REVISION="$(strip $(6))" HANDOFF_WORK=$(HANDOFF_WORK)/$(1)

.PHONY: handoff-$(1) handoff-sdc-$(1)
handoff-$(1): $(7)/6_final.gds \
  $(foreach corner,$(HANDOFF_CORNERS),$(7)/$(3)_$(corner).lib)
	rm -rf $(HANDOFF)/$(1)
	mkdir -p $(HANDOFF)/$(1)
	cp $(7)/6_final.gds $(HANDOFF)/$(1)/$(3).gds
	cp $(7)/6_final.v $(HANDOFF)/$(1)/$(3).v
	cp $(7)/$(3).lef $(HANDOFF)/$(1)/$(3).lef
	$(foreach corner,$(HANDOFF_CORNERS),cp $(7)/$(3)_$(corner).lib $(HANDOFF)/$(1)/;)
	$(MAKE) --no-print-directory handoff-sdc-$(1) HANDOFF_COMMIT=$$(HANDOFF_COMMIT)
	cp $(HANDOFF_SIGNOFF)/$(4)/parasitics/*.spef $(HANDOFF)/$(1)/
	cd $(HANDOFF)/$(1) && sha256sum * >SHA256SUMS
	@echo "handoff: $(1) in $(HANDOFF)/$(1)"

# The constraints of each mode and corner are written from the sign-off
# run's final netlist and parasitics as plain SDC, then read back without
# the helper. They need the sign-off run alone, so they can be written again
# from a finished build.
handoff-sdc-$(1):
	test -d $(HANDOFF_SIGNOFF)/$(4)/parasitics || \
	  { echo "handoff: no sign-off extraction of $(4); run make signoff first"; exit 1; }
	mkdir -p $(HANDOFF)/$(1)
	$$(HANDOFF_SDC_ENV_$(1)) $(PD_ROOT)/scripts/handoff_sdc generate $(HANDOFF)/$(1)
	$(MAKE) --no-print-directory check-handoff-sdc-$(1)
endef

$(eval $(call handoff_level,crew_core,crew_core,crew_core,crew_core,,revision A,$(call pd_results,crew_core)))
$(eval $(call handoff_level,crewkerne,crewkerne,crewkerne,crewkerne,$(call pd_results,crew_core),revision A,\
  $(call pd_results,crewkerne)))
$(eval $(call handoff_level,crewkerne_b_core,crewkerne_b/crew_core,crew_core,crewkerne_b_core,,revision B,\
  $(call pd_results,crewkerne_b/crew_core)))
$(eval $(call handoff_level,crewkerne_b,crewkerne_b,crewkerne,crewkerne_b,$(call pd_results,crewkerne_b/crew_core),\
  revision B,$(call pd_results,crewkerne_b)))

# release 1.1, in folders named with the release
$(eval $(call handoff_level,crew_core_1.1,crew_core,crew_core,crew_core_eco1,,revision A release 1.1,\
  $(call r11_results,crew_core)))
$(eval $(call handoff_level,crewkerne_1.1,crewkerne,crewkerne,crewkerne_eco1,$(call r11_results,crew_core),\
  revision A release 1.1,$(call r11_results,crewkerne)))
$(eval $(call handoff_level,crewkerne_b_core_1.1,crewkerne_b/crew_core,crew_core,crewkerne_b_core_eco1,,\
  revision B release 1.1,$(call r11_results,crewkerne_b/crew_core)))
$(eval $(call handoff_level,crewkerne_b_1.1,crewkerne_b,crewkerne,crewkerne_b_eco1,\
  $(call r11_results,crewkerne_b/crew_core),revision B release 1.1,$(call r11_results,crewkerne_b)))

# release 1.2, with the spare map of each level
# A top's views of a spare variant: $(1) level, $(2) how its settings find
# its partition's views, $(3) variant, $(4) design name if not crewkerne,
# $(5) folder of sign-off's parasitics for the views, if any.
define handoff_r12_top_views
$(call r12_results,$(1),$(3))/$(or $(4),crewkerne)_%.lib: $(call r12_results,$(1),$(3))/6_final.gds \
  $(PD_FLOW)/views.tcl $(LAYOUT_SETTINGS) $(if $(5),$(5)/slow_1p08V_125C.spef)
	$$(call pd_orfs,$(1),run RUN_SCRIPT=$(PD_FLOW)/views.tcl FLOW_VARIANT=$(3) $(2) \
	  VIEW_SOURCE=6_final CORNERS=$$*$(if $(5), VIEW_PARASITICS=$(5)))

$(call r12_results,$(1),$(3))/$(or $(4),crewkerne).lef: $(call r12_results,$(1),$(3))/$(or $(4),crewkerne)_slow.lib
endef
ifndef RELEASE_1_3_TREE
$(eval $(call handoff_r12_top_views,crewkerne,PARTITION_VIEWS=$(call r12_results,crew_core,r12),r12))
$(eval $(call handoff_r12_top_views,$(revb_top),PARTITION_VARIANT=r12,r12))
endif

$(eval $(call handoff_level,crew_core_1.2,crew_core,crew_core,crew_core_1_2,,revision A release 1.2,\
  $(call r12_results,crew_core,r12)))
$(eval $(call handoff_level,crewkerne_1.2,crewkerne,crewkerne,crewkerne_1_2,$(call r12_results,crew_core,r12),\
  revision A release 1.2,$(call r12_results,crewkerne,r12)))
$(eval $(call handoff_level,crewkerne_b_core_1.2,crewkerne_b/crew_core,crew_core,crewkerne_b_core_1_2,,\
  revision B release 1.2,$(call r12_results,crewkerne_b/crew_core,r12)))
$(eval $(call handoff_level,crewkerne_b_1.2,crewkerne_b,crewkerne,crewkerne_b_1_2,\
  $(call r12_results,crewkerne_b/crew_core,r12),revision B release 1.2,$(call r12_results,crewkerne_b,r12)))

# Add each level's spare map to its views and to their digests: $(1)
# release, $(2) its variant, $(3) its levels if not HANDOFF_SPARE_LEVELS.
# The map names its layout from the project's root.
HANDOFF_SPARE_LEVELS = crew_core:crew_core crewkerne:crewkerne crewkerne_b_core:crewkerne_b/crew_core \
  crewkerne_b:crewkerne_b
define handoff_spares
.PHONY: handoff-spares-$(1)
handoff-spares-$(1): $(foreach entry,$(or $(3),$(HANDOFF_SPARE_LEVELS)),handoff-$(firstword $(subst :, ,$(entry)))_$(1))
	$(foreach entry,$(or $(3),$(HANDOFF_SPARE_LEVELS)),\
	  cd $(PD_ROOT) && python3 scripts/spare_map.py \
	    $(patsubst $(PD_ROOT)/%,%,$(call r12_results,$(lastword $(subst :, ,$(entry))),$(2)))/6_final.def \
	    --table $(HANDOFF)/$(firstword $(subst :, ,$(entry)))_$(1)/spares.txt && \
	  cd $(HANDOFF)/$(firstword $(subst :, ,$(entry)))_$(1) && sha256sum $$$$(ls | grep -v SHA256SUMS) >SHA256SUMS && \
	  cd $(PD_ROOT) &&) true
endef
$(eval $(call handoff_spares,1.2,r12))

.PHONY: handoff handoff-sdc handoff-1.0 handoff-1.1 handoff-sdc-1.0 handoff-sdc-1.1 handoff-1.2 handoff-sdc-1.2
handoff-1.2: handoff-spares-1.2 handoff-density-1.2
handoff-sdc-1.2: handoff-sdc-crew_core_1.2 handoff-sdc-crewkerne_1.2 handoff-sdc-crewkerne_b_core_1.2 \
  handoff-sdc-crewkerne_b_1.2
handoff-1.0: handoff-crew_core handoff-crewkerne handoff-crewkerne_b_core handoff-crewkerne_b handoff-density
handoff-sdc-1.0: handoff-sdc-crew_core handoff-sdc-crewkerne handoff-sdc-crewkerne_b_core handoff-sdc-crewkerne_b
handoff-1.1: handoff-crew_core_1.1 handoff-crewkerne_1.1 handoff-crewkerne_b_core_1.1 handoff-crewkerne_b_1.1 \
  handoff-density-1.1
handoff-sdc-1.1: handoff-sdc-crew_core_1.1 handoff-sdc-crewkerne_1.1 handoff-sdc-crewkerne_b_core_1.1 \
  handoff-sdc-crewkerne_b_1.1
# Release 1.3's views are written in its own build.
.PHONY: handoff-1.3
handoff-1.3:
	@$(call release_1_3_tree,handoff-1.3-tree HANDOFF_COMMIT=$(HANDOFF_COMMIT))

# Release 1.4's views are written in the derivative's build, and those of
# its three-core levels in theirs, by release 1.3's rules.
.PHONY: handoff-1.4 handoff-1.4c handoff-sdc-1.4
handoff-1.4:
	@$(call release_1_4_tree,handoff-1.4-tree HANDOFF_COMMIT=$(HANDOFF_COMMIT))

handoff-1.4c:
	@$(call release_1_4c,handoff-1.3 HANDOFF_COMMIT=$(HANDOFF_COMMIT))

handoff-sdc-1.4:
	@$(call release_1_4_tree,handoff-sdc-1.4-tree HANDOFF_COMMIT=$(HANDOFF_COMMIT))

handoff: handoff-1.3 handoff-1.4c handoff-1.4
handoff-sdc: handoff-sdc-1.2

# metal density of both revisions' final layouts, partitions merged: $(1)
# target, $(2) and $(3) the two revisions' top GDS, $(4) output
define handoff_density
.PHONY: $(1)
$(1): $(2) $(3)
	mkdir -p $(HANDOFF)
	$(HANDOFF_PYTHON) $(PD_ROOT)/scripts/metal_density.py A=$(strip $(2)) B=$(strip $(3)) --csv $(strip $(4))
endef
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
$(eval $(call handoff_density,handoff-density,$(call pd_results,crewkerne)/6_final.gds,\
  $(call pd_results,crewkerne_b)/6_final.gds,$(HANDOFF)/metal_density.csv))
$(eval $(call handoff_density,handoff-density-1.1,$(call r11_results,crewkerne)/6_final.gds,\
  $(call r11_results,crewkerne_b)/6_final.gds,$(HANDOFF)/metal_density_1.1.csv))
$(eval $(call handoff_density,handoff-density-1.2,$(call r12_results,crewkerne,r12)/6_final.gds,\
  $(call r12_results,crewkerne_b,r12)/6_final.gds,$(HANDOFF)/metal_density_1.2.csv))

# release 1.3, from its own build, where make runs itself with the levels'
# 1.3 layouts under the usual names. Release 1.4's three-core levels are
# written by the same rules in their own build (R13_NAME 1_4), each folder
# named for its release.
ifdef RELEASE_1_3_TREE
r13_release = $(subst _,.,$(R13_NAME))
$(eval $(call handoff_r12_top_views,crewkerne,PARTITION_VIEWS=$(call r12_results,crew_core,$(R13_VARIANT)),$(R13_VARIANT)))
$(eval $(call handoff_r12_top_views,$(revb_top),PARTITION_VARIANT=$(R13_VARIANT),$(R13_VARIANT)))
$(eval $(call handoff_level,crew_core_$(r13_release),crew_core,crew_core,crew_core_$(R13_NAME),,\
  revision A release $(r13_release),$(call r12_results,crew_core,$(R13_VARIANT))))
$(eval $(call handoff_level,crewkerne_$(r13_release),crewkerne,crewkerne,crewkerne_$(R13_NAME),\
  $(call r12_results,crew_core,$(R13_VARIANT)),revision A release $(r13_release),\
  $(call r12_results,crewkerne,$(R13_VARIANT))))
$(eval $(call handoff_level,crewkerne_b_core_$(r13_release),crewkerne_b/crew_core,crew_core,crewkerne_b_core_$(R13_NAME),,\
  revision B release $(r13_release),$(call r12_results,crewkerne_b/crew_core,$(R13_VARIANT))))
$(eval $(call handoff_level,crewkerne_b_$(r13_release),crewkerne_b,crewkerne,crewkerne_b_$(R13_NAME),\
  $(call r12_results,crewkerne_b/crew_core,$(R13_VARIANT)),revision B release $(r13_release),\
  $(call r12_results,crewkerne_b,$(R13_VARIANT))))
$(eval $(call handoff_spares,$(r13_release),$(R13_VARIANT)))
$(eval $(call handoff_density,handoff-density-$(r13_release),$(call r12_results,crewkerne,$(R13_VARIANT))/6_final.gds,\
  $(call r12_results,crewkerne_b,$(R13_VARIANT))/6_final.gds,$(HANDOFF)/metal_density_$(r13_release).csv))

.PHONY: handoff-1.3-tree
handoff-1.3-tree: handoff-spares-$(r13_release) handoff-density-$(r13_release)
endif

# release 1.4, from the derivative's build: its partition, shared by both
# revisions, and its two tops
# The tops' views take sign-off's parasitics of their final layouts, as the
# partition's views do. Both tops carry the module crewkerne_2c and read the
# three-core top's constraints.
ifdef RELEASE_1_4_TREE
$(foreach level,crewkerne_2c $(r14_top_b),\
  $(eval $(call handoff_r12_top_views,$(level),,$(R14_VARIANT),crewkerne_2c,$(HANDOFF_SIGNOFF)/$(level)/parasitics)))
$(eval $(call handoff_level,crew_core_2c_1.4,crew_core_2c,crew_core,crew_core_2c,,\
  revisions A and B release 1.4,$(C2_FINAL)))
$(eval $(call handoff_level,crewkerne_2c_1.4,crewkerne_2c,crewkerne_2c,crewkerne_2c,$(C2_FINAL),\
  revision A release 1.4,$(call r14_final,crewkerne_2c)))
$(eval $(call handoff_level,crewkerne_2c_b_1.4,$(r14_top_b),crewkerne_2c,$(r14_top_b),$(C2_FINAL),\
  revision B release 1.4,$(call r14_final,$(r14_top_b))))
HANDOFF_SDC_ENV_crewkerne_2c_1.4 += HANDOFF_SDC_NAME=crewkerne
HANDOFF_SDC_ENV_crewkerne_2c_b_1.4 += HANDOFF_SDC_NAME=crewkerne
$(eval $(call handoff_spares,1.4,$(R14_VARIANT),crew_core_2c:crew_core_2c crewkerne_2c:crewkerne_2c \
  crewkerne_2c_b:$(r14_top_b)))
$(eval $(call handoff_density,handoff-density-1.4,$(call r14_final,crewkerne_2c)/6_final.gds,\
  $(call r14_final,$(r14_top_b))/6_final.gds,$(HANDOFF)/metal_density_2c_1.4.csv))

# Give every TopMetal1 strap of VDD and VSS over its whole length as a pin of
# the top's hand-off abstract, from the final DEF, and hold each pin to its
# strap in the final GDS: $(1) hand-off folder, $(2) level. The abstract
# writer gives only the column's straps and the pieces in the channel, and
# its own file in the results stays as written.
define handoff_supply_pins
.PHONY: handoff-supply-pins-$(1) check-supply-pins-$(1)
$(call r14_final,$(2))/6_final.def: $(call r14_final,$(2))/6_final.odb

handoff-supply-pins-$(1): handoff-$(1) $(call r14_final,$(2))/6_final.def $(call r14_final,$(2))/crewkerne_2c.lef
	python3 $(PD_ROOT)/scripts/supply_pins.py $(call r14_final,$(2))/6_final.def \
	  $(call r14_final,$(2))/crewkerne_2c.lef $(HANDOFF)/$(1)/crewkerne_2c.lef
	$(MAKE) --no-print-directory check-supply-pins-$(1)
	cd $(HANDOFF)/$(1) && sha256sum $$$$(ls | grep -v SHA256SUMS) >SHA256SUMS

check-supply-pins-$(1):
	$(HANDOFF_PYTHON) $(PD_ROOT)/scripts/check_supply_pins $(HANDOFF)/$(1)/crewkerne_2c.lef \
	  $(HANDOFF)/$(1)/crewkerne_2c.gds $(call r14_final,$(2))/6_final.def
endef
$(eval $(call handoff_supply_pins,crewkerne_2c_1.4,crewkerne_2c))
$(eval $(call handoff_supply_pins,crewkerne_2c_b_1.4,$(r14_top_b)))

# The spare maps' digests are written last, so they take in the new abstracts.
handoff-spares-1.4: handoff-supply-pins-crewkerne_2c_1.4 handoff-supply-pins-crewkerne_2c_b_1.4

.PHONY: handoff-1.4-tree handoff-sdc-1.4-tree
handoff-1.4-tree: handoff-spares-1.4 handoff-density-1.4
handoff-sdc-1.4-tree: handoff-sdc-crew_core_2c_1.4 handoff-sdc-crewkerne_2c_1.4 handoff-sdc-crewkerne_2c_b_1.4
endif

# Check both derivative tops' supply pins in their hand-off folders.
.PHONY: check-supply-pins-1.4
check-supply-pins-1.4:
	@$(call release_1_4_tree,-k check-supply-pins-crewkerne_2c_1.4 check-supply-pins-crewkerne_2c_b_1.4)
