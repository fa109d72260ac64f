# Top level crewkerne_2c, revision B

REVISION_2C_B_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REVISION_2C_B_DIR)/../crewkerne_2c/config.mk
export DESIGN_NICKNAME = crewkerne_2c_b

include $(REVISION_2C_B_DIR)/floorplan.mk

# pins
# Every signal pin is placed where revision A's placed layout has it, with
# the east pins moved onto the new east edge, after the first global
# placement, which the flow skips once every pin is placed.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL =
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/crewkerne_b/pins.tcl
export REVISION_A_PINS ?= $(WORK_HOME)/../crewkerne_2c/judge/3_6_place_repair_timing.def

# netlist
# Revision A's final netlist brings its scan chains and lockup latches, which
# are kept as they are, and the repairs swap no pins, so that revision B
# differs from it only in sizes, buffers and spares.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =
export SKIP_PIN_SWAP = 1

# clock tree
# The builder left the top's core_clk registers 0.34 ns before ctl_clk on
# the re-stitched layout, which delay cells on the divider's side cannot
# mend, so the register roots are delayed first.
export POST_CTS_TCL = $(REVISION_2C_B_DIR)/../crewkerne_2c/post_cts.tcl
