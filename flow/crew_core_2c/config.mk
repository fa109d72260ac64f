# Partition crew_core_2c

# Release 1.3's partition settings, with the derivative's own outline, macro
# places, pins and island setting.
DERIVATIVE_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DERIVATIVE_DIR)/../crew_core/config.mk
export DESIGN_NICKNAME = crew_core_2c
include $(DERIVATIVE_DIR)/floorplan.mk $(DERIVATIVE_DIR)/place.mk

# spare sites
include $(FLOW_DIR)/spare_sites.mk
export POST_TAPCELL_TCL = $(FLOW_DIR)/spare_sites.tcl
export PRE_FILLCELL_TCL = $(FLOW_DIR)/spare_sites_free.tcl
