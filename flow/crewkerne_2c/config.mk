# Top level crewkerne_2c

# The two-core top takes the three-core top's settings and hooks, with its
# own outline, partition views, macro placement and pins.
TOP_2C_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_2C_DIR)/../crewkerne/config.mk
export DESIGN_NAME = crewkerne_2c
export DESIGN_NICKNAME = crewkerne_2c
export LAYOUT_SDC = $(FLOW_DIR)/sdc/crewkerne_layout.sdc

# The partition's views come from its own build beside this one, unless
# R14_PARTITION_VIEWS names others, and its GDS from R14_PARTITION_GDS.
R14_PARTITION_VIEWS ?= $(WORK_HOME)/../crew_core_2c/results/ihp-sg13g2/crew_core_2c/base
override PARTITION_VIEWS := $(R14_PARTITION_VIEWS)
R14_PARTITION_GDS ?= $(PARTITION_VIEWS)/6_final.gds
export ADDITIONAL_GDS := $(filter-out $(PARTITION_VIEWS)/6_final.gds,$(ADDITIONAL_GDS)) $(R14_PARTITION_GDS)

include $(TOP_2C_DIR)/floorplan.mk
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_2C_DIR)/pins.tcl

# Place the top's cells at a target density of 0.45. At 0.60 the uncore's
# cluster beside the south partition's upper pins packed its cells, and the
# load and scan buses that turn there onto the pins of both partitions took
# every upright track of the column's full gcells.
export PLACE_DENSITY = 0.45

# Balance the whole scan chains through both partitions. The stitch of every
# level runs first, and scan_whole.tcl then gives the top's core_clk
# segments the complement of the partition chains, which it reads from
# SCAN_PARTITION_CHAINS.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_2C_DIR)/scan_whole.tcl
export SCAN_WHOLE ?= split
