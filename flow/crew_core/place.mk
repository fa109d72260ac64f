# Partition placement

# The pin constraints are kept in the database for the pin placer.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/pins.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PLACE_DENSITY = 0.80
