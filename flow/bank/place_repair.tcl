# Bank setup repair after placement

# repair setup on the legal placement
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp -verbose
detailed_placement
optimize_mirroring
check_placement

# report the placed timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
