# Partition floorplan, two-core derivative

# The die is 1,450.08 um (3,021 sites) by 1,020.60 um (270 rows), with release
# 1.3's rim of two sites and one row between die and core for the pins.
export DIE_AREA = 0 0 1450.08 1020.60
export CORE_AREA = 0.96 3.78 1449.12 1016.82
export MACRO_PLACEMENT_TCL = $(DERIVATIVE_DIR)/macros.tcl

# checkpoint memory island
# CKPT_ISLAND places and turns it: east_r0 over the data memory and facing it,
# east_mx in the same place and facing the north row, flush_r0 over the data
# memory flush with the core's east edge and facing it, west_r0 west of the
# middle and facing south. CKPT_ISLAND_GAP is its height in um above the data
# memory, or midway between the rows where empty, and CKPT_ISLAND_ENDS the
# keep-out in um at its two ends.
#
# The island faces north about 58 um (15 rows) above the data memory, which
# leaves that memory's capture flops and buses their own channel and keeps the
# band above whole for the two execute copies. An island in the middle of the
# band split the copies and overflowed global routing round its ends, and one
# facing the data memory sent both memories' buses out of the channel at its
# west end (the record of the derivative's partition floorplan).
export CKPT_ISLAND ?= east_mx
export CKPT_ISLAND_GAP ?= 60
export CKPT_ISLAND_ENDS ?=

# power grid
# C2_GRID_STACK shapes the rails' via stacks to the TopMetal1 straps: full
# as in release 1.3, narrow with Metal2 to Metal4 at their minimum width, or
# staggered, narrow and with each rail joined to every second strap of its
# net (pdn.tcl, stagger.tcl).
export PDN_TCL = $(DERIVATIVE_DIR)/pdn.tcl
export POST_PDN_TCL = $(DERIVATIVE_DIR)/stagger.tcl
export C2_GRID_STACK ?= staggered
