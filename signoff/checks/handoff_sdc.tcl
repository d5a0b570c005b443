# Routed level timed with one set of constraints

# read the routed layout
foreach lef $::env(TIMING_LEFS) {
  read_lef $lef
}
suppress_message STA 1212
foreach lib $::env(TIMING_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMING_DEF)
puts "handoff: [llength [get_cells *]] instances from $::env(TIMING_DEF)"

# Read the parasitics with the divider that the file declares, as sign-off
# does. The DEF's flat names hold '/', and with the timer's own divider a
# third of the drivers would lose some or all of their parasitics.
proc read_parasitics {} {
  set handle [open $::env(TIMING_SPEF)]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*NAME_MAP*" $line]} {
      break
    }
  }
  close $handle
  sta::set_path_divider $divider
  read_spef $::env(TIMING_SPEF)
  sta::set_path_divider /
}
read_parasitics

# read the constraints as sign-off does
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts "handoff: constraints from $::env(TIMING_SDC)"

# Read the parasitics again, as sign-off does. Once the constraints have
# asked for an arrival, the timer keeps each net's reduced model, and a load
# set after that is timed wrongly until the parasitics are read again.
read_parasitics
report_parasitic_annotation

# worst and total slack
set check $::env(TIMING_CHECK)
puts "FIGURE wns_ps [worst_slack -$check]"
puts "FIGURE tns_ps [total_negative_slack -$check]"
report_checks -path_delay $check -group_path_count 3 -format end
report_checks -path_delay $check -format full_clock_expanded -digits 2

# Sum the slack at every timed port as well, so that a port budget that
# moved shows even where the worst path lies inside.
set count 0
set total 0.0
foreach port [concat [all_inputs] [all_outputs]] {
  set slack [get_property $port slack_$check]
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    set total [expr {$total + $slack}]
    incr count
  }
}
puts "FIGURE ports $count"
puts "FIGURE port_slack_sum_ps $total"
puts "HANDOFF DONE"
