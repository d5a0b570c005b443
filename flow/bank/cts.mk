# Bank clock tree settings

# The tree is built for the registers and clock gates. The SRAM clock pins
# are taken off before it and hung on it after, and the constraints are read
# again before repair, so that the port budgets follow the tree.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/bank/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/bank/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Sizes from the partition. The clock pin is in the middle of the east edge,
# so the farthest register lies about 100 um west and 56 um north or south.
# A buffer every 40 um keeps each trunk segment's own delay near 3 ps on M5.
# About 6,200 flops stand in some 5,600 um2, so 20 sinks fill a cluster of
# about 5 um, and 15 um caps the clusters where registers are sparse. A leaf
# then drives about 15 fF. Skew is held to 40 ps, because registers on port
# paths must lie within 30 ps of the mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 40 \
  -sink_clustering_size 20 -sink_clustering_max_diameter 15 -max_skew 40
