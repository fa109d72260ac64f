# Release 1.4: the two-core derivative

# The derivative's levels are built in a tree of their own from release
# 1.3's RTL and the two-core top: make runs itself there, and the rules of
# each level then apply inside that build.
R14_BUILD = $(PD_BUILD)/release_1_4
RTL_1_4_FILES = $(RTL_1_3_FILES) $(PD_ROOT)/rtl_1_4/crewkerne_2c.sv
release_1_4_tree = $(MAKE) --no-print-directory $(1) PD_BUILD=$(R14_BUILD) RTL_FILES="$(RTL_1_4_FILES)" \
  RELEASE_1_4_TREE=1 R13_TREE_BUILD=$(R13_BUILD)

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
