# Top level crewkerne, revision B

REVISION_B_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REVISION_B_DIR)/../crewkerne/config.mk
export DESIGN_NICKNAME = crewkerne_b

# Lay out the top with revision B's own partition, of the release that
# PARTITION_VARIANT names.
PARTITION_VARIANT ?= base
override PARTITION_VIEWS := $(WORK_HOME)/crew_core/results/ihp-sg13g2/crewkerne_b/crew_core/$(PARTITION_VARIANT)

# outline
# The die gives up the east 106.08 um, a twentieth of revision A's 2,113.92
# um rounded up to the 0.48 um site, and keeps revision A's height, south-west
# corner and pin rim. The partitions stay flush with the core's east edge.
export DIE_AREA = 0 0 2007.84 2646.0
export CORE_AREA = 0.96 3.78 2006.88 2642.22

# pins
# Every signal pin is placed where revision A's placed layout has it, with
# the east pins moved onto the new east edge. The pins are placed only after
# the first global placement, because the flow skips that placement, which
# the scan stitching reads, once every pin is placed.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL =
export PRE_IO_PLACEMENT_TCL = $(REVISION_B_DIR)/pins.tcl
export REVISION_A_PINS ?= $(WORK_HOME)/../crewkerne/judge/3_6_place_repair_timing.def

# scan
# The start netlist holds revision A's chains and lockup latches, so the
# chains are not stitched again.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# repair
# Repairs swap no pins and rebuild no logic, so that revision B differs from
# revision A's final netlist only in sizes and buffers.
export SKIP_PIN_SWAP = 1

# Keep a third of each slew limit in hand while buffering, because sign-off's
# extraction read the long test_mode branch to u_core2 5% over its limit at
# the slow corner where the flow had met it.
export SLEW_MARGIN = 35

# hold
# Repair hold on the routed layout to 0.15 ns by the flow's extraction,
# because sign-off read the stimulation handshake's hold 0.05 ns tighter and
# must still find the 0.05 ns margin.
export ECO_HOLD_MARGIN = 0.15
