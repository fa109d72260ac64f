# Spare sites kept free

# Release 1.4's partitions take 40 to 48 spare clusters on 950,000 to
# 983,000 um2 of rows, one for each 20,000 to 24,000 um2, or a square of
# 143 to 154 um. A lattice of 130 um gives more sites than clusters and puts
# every cell within 92 um of one, which leaves a cluster's gates room round
# its flop under the spare reach of 150 um. A site of two rows by 48 um
# holds a cluster's 17 cells and its tie cells, about 90 um of row.
export SPARE_SITE_PITCH ?= 130
export SPARE_SITE_WIDTH ?= 48.0
export SPARE_SITE_ROWS ?= 2
export SPARE_SITE_EDGE ?= 10
