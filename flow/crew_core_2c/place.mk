# Partition placement, two-core derivative

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DERIVATIVE_DIR)/pins.tcl
