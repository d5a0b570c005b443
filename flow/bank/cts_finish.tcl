# Bank clock tree finish

global bank_sram_clocks
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# order the scan chains by clock leaf
source [file join [file dirname [info script]] cts_scan_order.tcl]

# Walk the tree from the clock port. A net that feeds only tree buffers is a
# branch, and its polarity counts the inverters above it.
proc tree_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && ![$master isSequential]
                && [regexp {^(BUF|CKINV|INV)} [$master getName]]}]
}
set clock_port [$block findBTerm clk]
set pending [list [list [$clock_port getNet] 0]]
set branches {}
while {[llength $pending]} {
  set pending [lassign $pending entry]
  lassign $entry net inverted
  set only_tree 1
  set next {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    if {![tree_cell $inst]} {
      set only_tree 0
      continue
    }
    set flip [string match *INV* [[$inst getMaster] getName]]
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        lappend next [list [$out getNet] [expr {$inverted ^ $flip}]]
      }
    }
  }
  if {$only_tree && [llength $next] && !$inverted} {
    lappend branches $net
  }
  lappend pending {*}$next
}
puts "bank clock: [llength $branches] upright branch nets in the tree"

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

# Hang each SRAM clock pin on the branch nearest to it, through a buffer that
# stands on the nearest row. The SRAM then sees the clock about one stage
# ahead of the registers beside it, which eases hold at its 50 ps inputs.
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
