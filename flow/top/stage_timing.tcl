# Top stage timing at both corners

set out $::env(TIMING_OUT)
file mkdir $out

# read the stage at the slow and fast corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Extract routed wires, or estimate them from the global routes or the
# placement, as the stage has them.
switch $::env(TIMING_WIRES) {
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/cmb_top.spef
    foreach corner {slow fast} {
      read_spef -corner $corner $out/cmb_top.spef
    }
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  default {
    estimate_parasitics -placement
  }
}

# Summarize over both corners. Setup binds at the slow corner and hold at
# the fast one, which the path reports below show.
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# cell area, and the pins over a slew, load or fanout limit
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits.rpt
puts "top timing: limits in $out/limits.rpt"

# paths and tree
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out/setup_slow.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -digits 1 > $out/hold_fast.rpt
report_clock_latency -include_internal_latency -digits 1 > $out/clock.rpt
report_clock_skew -include_internal_latency -digits 1 >> $out/clock.rpt


# list every failing end at the slow corner
report_checks -corner slow -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 > $out/failing_slow.rpt
report_checks -corner fast -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1 -format end -digits 1 > $out/failing_fast.rpt
puts "top timing: reports in $out"
