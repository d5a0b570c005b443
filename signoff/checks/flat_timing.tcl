# Flat timing of the top with its partitions

# link both levels' netlists
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design cmb_top
set instances $::env(FLAT_INSTANCES)
foreach instance $instances {
  if {[llength [get_cells $instance]] != 1} {
    puts "flat: no partition instance $instance"
    exit 1
  }
}
puts "flat: [llength [get_cells -hierarchical *]] cells with [llength $instances] partitions"

# read each level's parasitics
read_spef $::env(FLAT_TOP_SPEF)
foreach instance $instances {
  read_spef -path $instance $::env(FLAT_PARTITION_SPEF)
}
report_parasitic_annotation

# The port budgets of the SDC count from the mean clock arrival, which
# exists only once the tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# worst and total slack
set check $::env(FLAT_CHECK)
puts "FIGURE wns_ps [worst_slack -$check]"
puts "FIGURE tns_ps [total_negative_slack -$check]"
report_checks -path_delay $check -group_path_count 5 -format end
report_checks -path_delay $check -digits 1

# worst slack at each group of the top's ports
foreach group $::env(FLAT_PORT_GROUPS) {
  foreach {direction option} {input -from output -to} {
    set ports {}
    foreach port [get_ports -quiet -filter "direction == $direction" ${group}_*] {
      if {[get_full_name $port] ni {clk apb_pclk}} {
        lappend ports $port
      }
    }
    set slack INF
    if {[llength $ports]} {
      set paths [find_timing_paths $option $ports -path_delay $check -group_path_count 1 -sort_by_slack]
      if {[llength $paths]} {
        set slack [get_property [lindex $paths 0] slack]
      }
    }
    puts "PORTGROUP $group $direction $slack [llength $ports]"
  }
}

# Take an input's late arrival at the partition's own loads, so that the top's
# wire up to the pin counts, and its early arrival at the top's driver. Take
# an output's arrival at the partition's driver.
proc arrival {pins side} {
  set times {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set time [get_property $pin arrival_${side}_$edge]
      if {[string is double -strict $time] && abs($time) < 1e20} {
        lappend times $time
      }
    }
  }
  if {![llength $times]} {
    return INF
  }
  return [tcl::mathfunc::$side {*}$times]
}

proc leaf_pins {net direction} {
  set found {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
  return $found
}

# arrivals at every partition pin
foreach instance $instances {
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    if {[string first "$instance/" $name] != 0 || ![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    lappend arrivals [expr {($early + $late) / 2.0}]
  }
  if {![llength $arrivals]} {
    puts "flat: no registers in $instance"
    exit 1
  }
  puts "MEAN $instance [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]"

  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set inner [get_nets -quiet $name]
    set outer [get_nets -quiet -of_objects $pin]
    if {[get_property $pin direction] eq "input"} {
      set late [arrival [leaf_pins $inner input] max]
      set early [arrival [leaf_pins $outer output] min]
      set kind input
    } else {
      set drivers [leaf_pins $inner output]
      set late [arrival $drivers max]
      set early [arrival $drivers min]
      set kind output
    }
    puts "PORT $name $kind $late $early"
  }
}
puts "FLAT DONE"
