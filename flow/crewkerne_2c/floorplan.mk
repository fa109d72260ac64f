# Two-core top floorplan

# The core holds the placed area at 61%, 1.25 times as high as wide, on the
# site and row grid: 1,735.68 um by 2,169.72 um (3,616 sites by 574 rows),
# with release 1.3's rim of two sites and one row for the pins.
export DIE_AREA = 0 0 1737.60 2177.28
export CORE_AREA = 0.96 3.78 1736.64 2173.50
export MACRO_PLACEMENT_TCL = $(TOP_2C_DIR)/macros.tcl

# Hold the partitions 5.76 um back from the east edge, so that their pin
# edge (x 280.80 um) lies on a line of the router's 7.2 um grid. Flush east,
# the edge fell 1.44 um short of one, so the router's gcells beside every
# partition pin lay partly over the partition, with 15 upright tracks
# against 22, and one of them ended a track over where the buses between
# both partitions' pins pass the channel.
export PARTITION_EAST_GAP = 5.76
