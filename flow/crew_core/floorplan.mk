# Partition floorplan

# The die is 1,880 um by 770 um on the site and row grid, with two sites and
# one row between die and core for the pins.
export DIE_AREA = 0 0 1880.64 771.12
export CORE_AREA = 0.96 3.78 1879.68 767.34
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# The macro script keeps cells off the SRAMs' edges itself, so the stock halo
# of 40 um, which would take a fifth of the band, is not wanted.
export MACRO_PLACE_HALO = 0 0
