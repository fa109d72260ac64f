# Partition crew_core, revision B

REVISION_B_CORE_DIR := $(realpath $(dir $(lastword $(MAKEFILE_LIST))))
include $(REVISION_B_CORE_DIR)/../../crew_core/config.mk
export DESIGN_NICKNAME = crewkerne_b/crew_core

# outline
# The partition is narrowed to 1,826.40 um, where the north row of SRAMs still
# fits with a 6.7 um gap before the checkpoint memory, and made taller to keep
# revision A's area. That widens the top's uncore column from 125 to 180 um.
export DIE_AREA = 0 0 1826.40 793.80
export CORE_AREA = 0.96 3.78 1825.44 790.02

# scan
# The start netlist holds revision A's chains, so they are not stitched again.
export POST_GLOBAL_PLACE_SKIP_IO_TCL =

# repair
# Repairs swap no pins and rebuild no logic, so that revision B differs from
# revision A's final netlist only in sizes and buffers.
export SKIP_PIN_SWAP = 1
