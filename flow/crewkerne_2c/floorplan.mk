# Two-core top floorplan

# The core holds the placed area at 61%, 1.25 times as high as wide, on the
# site and row grid: 1,735.68 um by 2,169.72 um (3,616 sites by 574 rows),
# with release 1.3's rim of two sites and one row for the pins.
export DIE_AREA = 0 0 1737.60 2177.28
export CORE_AREA = 0.96 3.78 1736.64 2173.50
export MACRO_PLACEMENT_TCL = $(TOP_2C_DIR)/macros.tcl
