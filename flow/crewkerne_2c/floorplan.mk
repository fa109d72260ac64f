# Two-core top floorplan

# First outline, from the estimate of 2.29 mm2 placed at 61%: a core of
# 1,732.80 um by 2,165.94 um (3,610 sites by 573 rows), with release 1.3's
# rim of two sites and one row for the pins.
export DIE_AREA = 0 0 1734.72 2173.50
export CORE_AREA = 0.96 3.78 1733.76 2169.72
export MACRO_PLACEMENT_TCL = $(TOP_2C_DIR)/macros.tcl
