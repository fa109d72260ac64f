# Two-core top floorplan, revision B

# The die gives up the east 86.88 um, a twentieth of revision A's 1,734.72
# um rounded up to the 0.48 um site, and keeps revision A's height,
# south-west corner and rim. The partitions stay flush with the core's east
# edge.
export DIE_AREA = 0 0 1647.84 2173.50
export CORE_AREA = 0.96 3.78 1646.88 2169.72
