# Top level crewkerne

export DESIGN_NAME = crewkerne
export DESIGN_NICKNAME = crewkerne
LEVEL_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../ihp.mk
export SDC_FILE = $(FLOW_DIR)/sdc/crewkerne_layout.sdc
export LAYOUT_SDC = $(FLOW_DIR)/sdc/$(DESIGN_NAME)_layout.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# The partition's abstract and timing views, one corner each.
PARTITION_VIEWS ?= $(LEVEL_DIR)/../../build/pd/crew_core/results/ihp-sg13g2/crew_core/base
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/crew_core.lef
export SLOW_LIB_FILES += $(PARTITION_VIEWS)/crew_core_slow.lib
export FAST_LIB_FILES += $(PARTITION_VIEWS)/crew_core_fast.lib
export TYP_LIB_FILES += $(PARTITION_VIEWS)/crew_core_typ.lib
export ADDITIONAL_GDS += $(PARTITION_VIEWS)/6_final.gds

# Build the trunk for the upper layers, and before global routing, route it
# there and protect the nets into the partitions against antenna faults.
export PRE_CTS_TCL = $(LEVEL_DIR)/cts.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/route.tcl

include $(FLOW_DIR)/floorplan.mk $(LEVEL_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk $(LEVEL_DIR)/place.mk
include $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk

# Repair the top's hold to 0.1 ns. Sign-off reads fast-corner hold up to
# 40 ps tighter than the flow, with its minimum RC and with the scan clock
# reaching the control registers through the test clock mux, which the
# flow does not time, and it must still find the 0.05 ns margin.
export HOLD_SLACK_MARGIN = 0.1
-include $(LAYOUT_TOOL_SETTINGS)
