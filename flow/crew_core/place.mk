# Partition placement

# The pin constraints are kept in the database for the pin placer.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(LEVEL_DIR)/pins.tcl
export PLACE_DENSITY = 0.80
