# Top clock tree finish

# order the scan chains by clock leaf
source [file join [file dirname [info script]] cts_scan_order.tcl]

# Read the constraints again, so that the port budgets count from the built
# tree's mean arrival.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

# Report the tree with the partitions' own insertion delay, which the
# tree builder counts when it balances their clock pins.
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
check_placement

# report the repaired timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
