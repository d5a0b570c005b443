# Top clock tree settings

# Read the constraints again once the tree stands, so that the port budgets
# count from its mean arrival, and repair setup and hold after that.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/top/cts_prepare.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/top/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC_FILE = $(PROJECT_DIR)/constraints/cmb_top_func.sdc

# Sizes from the spine. The clock enters the middle of the west edge, so the
# farthest register lies about 250 um north or south of it. A buffer every
# 40 um keeps each trunk segment's own delay near 3 ps on M5. About 8,000
# flops stand in some 27,000 um2 of spine, so 20 sinks fill a cluster of
# about 8 um, and 15 um caps the clusters where registers are sparse. Skew is
# held to 40 ps, because registers on port paths must lie within 30 ps of the
# mean arrival. The partitions' clock pins are balanced against the top's
# registers by the insertion delay that their timing views state.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 40 \
  -sink_clustering_size 20 -sink_clustering_max_diameter 15 -max_skew 40 -clone_clock_gates

# Repair margins of the tree stage and later ones. Flat timing takes the port
# budgets from the mean arrival over the partitions' registers too, which
# moved the top's port paths by up to 15 ps against the top alone.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 25
