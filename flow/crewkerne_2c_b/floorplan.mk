# Two-core top floorplan, revision B

# The die gives up the east 86.88 um, a twentieth of revision A's 1,737.60
# um (181 sites), and keeps revision A's height, south-west corner and rim.
# The partitions stay flush with the core's east edge.
export DIE_AREA = 0 0 1650.72 2177.28
export CORE_AREA = 0.96 3.78 1649.76 2173.50
export PARTITION_EAST_GAP = 0.0
