# Partition crew_core

export DESIGN_NAME = crew_core
export DESIGN_NICKNAME = crew_core
LEVEL_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
include $(LEVEL_DIR)/../ihp.mk
export SDC_FILE = $(FLOW_DIR)/sdc/crew_core_layout.sdc
export LAYOUT_SDC = $(FLOW_DIR)/sdc/$(DESIGN_NAME)_layout.sdc
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

include $(FLOW_DIR)/floorplan.mk $(LEVEL_DIR)/floorplan.mk
include $(FLOW_DIR)/place.mk $(LEVEL_DIR)/place.mk
include $(FLOW_DIR)/cts.mk $(FLOW_DIR)/route.mk

# clock tree
# The tree starts at the root gate beside the west pin and reaches 1,850 um
# east. A buffer every 151 um strung a dozen repeaters along that reach and
# made the tree 22 to 27 cells deep, so the buffers are spaced by load and
# slew instead, up to 700 um apart.
export CTS_BUF_DISTANCE = 700

# hold
# Keep 0.1 ns of hold in hand at both corners, because flat timing at the top
# reads hold tighter than the partition alone does. The repair on the routed
# layout takes that margin too.
export HOLD_SLACK_MARGIN = 0.1
export ECO_HOLD_MARGIN = 0.1
-include $(LAYOUT_TOOL_SETTINGS)
