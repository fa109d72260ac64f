# Top-level floorplan

# The core is 2,112 um by 2,638 um (1.25 times as high as wide) on the site
# and row grid, with two sites and one row around it for the pins.
export DIE_AREA = 0 0 2113.92 2646.0
export CORE_AREA = 0.96 3.78 2112.96 2642.22
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/partition_straps.tcl
