# Bank clock tree finish

global bank_sram_clocks
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# order the scan chains by clock leaf
source [file join [file dirname [info script]] cts_scan_order.tcl]

# Walk the tree from the clock port, with each net's depth in tree cells and
# polarity, and the depths at which registers hang.
proc tree_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]
                && [regexp {^(BUF|CKINV|INV)} [$master getName]]}]
}
set clock_port [$block findBTerm clk]
set pending [list [list [$clock_port getNet] 0 0]]
set tree_nets {}
set sink_depths {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net depth inverted
  lappend tree_nets [list $net $depth $inverted]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {[tree_cell $inst]} {
      set flip [string match *INV* [[$inst getMaster] getName]]
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend pending [list [$out getNet] [expr {$depth + 1}] [expr {$inverted ^ $flip}]]
      }
    } elseif {[[$inst getMaster] isSequential] && [[$pin getMTerm] getName] eq "CLK"} {
      lappend sink_depths $depth
    }
  }
}
set register_depth [expr {round(double([tcl::mathop::+ {*}$sink_depths]) / [llength $sink_depths])}]


# Tap the SRAMs two levels below the clock port, so that they see the clock
# about five stages (some 150 ps at the slow corner) ahead of the registers.
# Their 50 ps input hold then needs no repair, their clock to output of at
# least 196 ps still covers the lead at the read data registers, and the read
# path gains it.
# A tree built with inverters may have no upright net there, so take the
# next depth that has one.
set branches {}
foreach tap_depth {2 3 1 4} {
  foreach entry $tree_nets {
    lassign $entry net depth inverted
    if {$depth == $tap_depth && !$inverted} {
      lappend branches $net
    }
  }
  if {[llength $branches]} {
    break
  }
}
if {![llength $branches]} {
  error "bank clock: no upright tree net at depths 1 to 4"
}
puts "bank clock: registers hang at depth $register_depth, SRAMs tap [llength $branches] nets at depth $tap_depth"

# Find the driver's place of a net, in database units.
proc driver_place {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [[$pin getInst] getLocation]
    }
  }
  foreach port [$net getBTerms] {
    set box [$port getBBox]
    return [list [$box xCenter] [$box yCenter]]
  }
  error "bank clock: net [$net getName] has no driver"
}

# Hang each SRAM clock pin on the nearest of those nets, through a buffer that
# stands on the row nearest to the pin.
set master [$db findMaster BUFx12f_ASAP7_75t_R]
set count 0
foreach entry $bank_sram_clocks {
  lassign $entry name old_net
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  set box [$pin getBBox]
  set pin_x [$box xCenter]
  set pin_y [$box yCenter]

  # nearest row point to the pin
  set best {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x [expr {min(max($pin_x, [$row_box xMin]), [$row_box xMax] - 2 * $dbu)}]
    set y [$row_box yMin]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance $x $y]
    }
  }
  lassign $best distance x y

  # nearest branch to that point
  set source {}
  foreach net $branches {
    lassign [driver_place $net] driver_x driver_y
    set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {![llength $source] || $length < [lindex $source 0]} {
      set source [list $length $net]
    }
  }
  set branch [lindex $source 1]

  # buffer, new net and pin
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$count"]
  incr count
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "sram_clock_[$buffer getName]"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net
  $pin connect $net
  puts [format "bank clock: %s clk from %s through %s at (%.1f, %.1f), %.1f um from the pin" \
    $name [$branch getName] [$buffer getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($distance) / $dbu}]]
}
global_connect

# Read the constraints again, so that the port budgets count from the built
# tree's mean arrival.
set ::clock_tree_built 1
source $::env(BANK_SDC_FILE)
estimate_parasitics -placement

# report the tree and the hold paths into the SRAMs before repair
report_clock_skew -digits 1
foreach entry $bank_sram_clocks {
  report_checks -path_delay min -to [get_pins [lindex $entry 0]/we_in] -format full_clock_expanded -digits 1
}

# repair setup and hold at both corners, then legalize
repair_timing_helper
detailed_placement
optimize_mirroring
check_placement

# report the repaired timing
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
