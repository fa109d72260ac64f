# Clock tree settings of both levels

# The kit's fan-out limit of 8 binds the tree too, so no leaf drives more
# than eight sinks, and the trunk gets a buffer every 100 um.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Repair only after the tree, in the hook, once the constraints have been
# read again and the port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL ?= $(FLOW_DIR)/post_cts.tcl

# The SRAM inputs need a little hold in hand at the fast corner.
export HOLD_SLACK_MARGIN = 0.05
