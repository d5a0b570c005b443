# Top repair after detailed routing

# Repair setup and hold again on extracted wires. Global routing overstates
# the fast corner's delay on the long wires from the port pins to the port
# registers, so port hold paths that met there miss by up to 95 ps once the
# routes are extracted.
repair_routed_timing -setup_margin $::env(TOP_ROUTE_SETUP_MARGIN) -hold_margin $::env(TOP_ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]

# report the repaired timing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# reroute nets that the router left in violation
source [file join [file dirname [file dirname [file normalize [info script]]]] flow top route_faults.tcl]
