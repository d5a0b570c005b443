# ECO repair of setup, hold and limits, 1.2 GHz grade

# Repair as release 1.x does, and at the end of a narrow miss also shorten
# late nets that go round and move the clocks of late registers. The grade's
# top left its routed database 1.7 ps short on three endpoints of the fetch
# port's ready input (grade run G5).
source $::env(FASTROUTE_TCL)
repair_routed_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) -all_gains \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt]
