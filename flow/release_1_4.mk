# Release 1.4: the repaired units on both revisions of the three-core block,
# and the two-core derivative

# The 1.4 RTL is release 1.3's with the modules of rtl_1_4/ in place of
# theirs; the derivative adds its two-core top.
R14_MODULES = $(filter-out crewkerne_2c.sv,$(notdir $(wildcard $(PD_ROOT)/rtl_1_4/*.sv)))
RTL_1_4C_FILES = $(foreach file,$(RTL_1_3_FILES),$(if $(filter $(notdir $(file)),$(R14_MODULES)),\
  $(PD_ROOT)/rtl_1_4/$(notdir $(file)),$(file)))

# The three-core levels are laid out and checked by release 1.3's rules and
# settings on release 1.3's floorplans and pins, in a build of their own,
# with the 1.4 RTL and the variant r14: make runs itself with the 1.3 tree's
# names pointed there.
R14C_BUILD = $(PD_BUILD)/release_1_4_3c
R14C_VARIANT = r14
release_1_4c = $(MAKE) --no-print-directory $(1) R13_BUILD=$(R14C_BUILD) R13_VARIANT=$(R14C_VARIANT) \
  RTL_1_3_FILES="$(RTL_1_4C_FILES)" R13_NAME=1_4 CHECKS_R13=$(CHECKS_BUILD)/release_1_4_3c

# Run a target of release 1.3's rules on the three-core 1.4 levels:
# make release-1.4c-TARGET, e.g. release-1.4c-release-1.3-layouts.
release-1.4c-%:
	@$(call release_1_4c,$*)

# The derivative's levels are built in a tree of their own from the 1.4 RTL
# and the two-core top: make runs itself there, and the rules of each level
# then apply inside that build. Its partition takes the three-core 1.4
# partition's synthesis.
R14_BUILD = $(PD_BUILD)/release_1_4
RTL_1_4_FILES = $(RTL_1_4C_FILES) $(PD_ROOT)/rtl_1_4/crewkerne_2c.sv
release_1_4_tree = $(MAKE) --no-print-directory $(1) PD_BUILD=$(R14_BUILD) RTL_FILES="$(RTL_1_4_FILES)" \
  RELEASE_1_4_TREE=1 R13_TREE_BUILD=$(R14C_BUILD) R13_TREE_PINS=$(PD_BUILD) R13_TREE_VARIANT=$(R14C_VARIANT)

# Lay out the derivative to its final views, with each level's placement
# judged for the floorplan check: the partition first, then both tops around
# it. Each level is built at the thread count that its closure
# used, since the layout tools repeat a run exactly only at a fixed count.
R14_PARTITION_THREADS ?= 4
R14_TOP_THREADS ?= 3
.PHONY: release-1.4-all
release-1.4-all:
	@$(call release_1_4_tree,crew_core_2c-final crew_core_2c-judge PD_THREADS=$(R14_PARTITION_THREADS))
	@$(call release_1_4_tree,crewkerne_2c-final crewkerne_2c_b-final crewkerne_2c-judge crewkerne_2c_b-judge \
	  PD_THREADS=$(R14_TOP_THREADS))

# Run a target of the derivative's tree: make release-1.4-TARGET.
release-1.4-%:
	@$(call release_1_4_tree,$*)

ifdef RELEASE_1_4_TREE
include $(PD_FLOW)/crew_core_2c/rules.mk
include $(PD_FLOW)/crewkerne_2c/rules.mk

# The partition's final netlist, which the tops' stitch reads for the chain
# lengths, is written with its final database, also where the tops take
# their views from an earlier stage.
$(C2_FINAL)/6_final.v: $(C2_FINAL)/6_final.odb
endif
