# Placed top: timing and global route

set out $::env(ROUTE_OUT)
file mkdir $out

# read the placed design at the slow corner
foreach lib $::env(ROUTE_LIBS) {
  read_liberty $lib
}
read_db $::env(ROUTE_DB)
read_sdc $::env(ROUTE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# time the placement
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $out/placed_wns.rpt
report_tns -digits 1 >> $out/placed_wns.rpt
report_worst_slack -min -digits 1 >> $out/placed_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/placed_setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/placed_endpoints.rpt
puts "top route: placement timing in $out"
puts [exec cat $out/placed_wns.rpt]

# route the signals on M2 to M7
# Keep a quarter of every layer for the detailed router, as the platform does.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -guide_file $out/route.guide -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
puts "top route: guides in $out/route.guide"

# time with the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $out/routed_wns.rpt
report_tns -digits 1 >> $out/routed_wns.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -digits 1 > $out/routed_setup.rpt
puts [exec cat $out/routed_wns.rpt]

# write the routed database and a DEF for pictures
write_db $out/global_route.odb
write_def $out/global_route.def
puts "top route: wrote $out/global_route.odb and .def"
