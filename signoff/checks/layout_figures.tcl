# Layout figures of one level

# read the layout
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
puts "layout: [llength [$block getInsts]] instances in [$block getName]"

# Count standard-cell area against the rows. Fill, tap and decap cells hold
# no logic, so they are left out of the cell area.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box getDX]) * [$box getDY]}]
}
set cell_area 0.0
set cells 0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set units [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
puts "FIGURE cells $cells"
puts "FIGURE macros $macros"
puts "FIGURE cell_area_um2 [format %.1f [expr {$cell_area / $units / $units}]]"
puts "FIGURE placeable_area_um2 [format %.1f [expr {$row_area / $units / $units}]]"
puts "FIGURE core_area_um2 [format %.1f [expr {double([$core dx]) * [$core dy] / $units / $units}]]"
if {$row_area > 0} {
  puts "FIGURE utilization_pct [format %.2f [expr {100.0 * $cell_area / $row_area}]]"
}

# Find the clock tree: buffers and gates between the clock port and the
# registers. A port that reaches register clock pins directly has no tree.
set clock_port [$block findBTerm $::env(LAYOUT_CLOCK)]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  puts "TREE missing: no net on port $::env(LAYOUT_CLOCK)"
  exit 1
}
set pending [list [$clock_port getNet]]
set seen {}
set buffers 0
set gates 0
set direct 0
set sinks 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set from_port [llength [$net getBTerms]]
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      continue
    }
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      incr buffers
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {[regexp {^ICG} $master]} {
      incr gates
      lappend pending [[$inst findITerm GCLK] getNet]
    } else {
      incr sinks
      if {$from_port} {
        incr direct
      }
    }
  }
}
puts "FIGURE clock_buffers $buffers"
puts "FIGURE clock_gates $gates"
puts "FIGURE clock_sinks $sinks"
puts "FIGURE clock_sinks_on_port $direct"
if {$buffers == 0 || $direct > 0} {
  puts "TREE missing: $buffers clock buffers, and $direct of $sinks clock sinks hang on the port itself"
  exit 1
}

# read one corner
foreach lib $::env(LAYOUT_LIBS) {
  read_liberty $lib
}
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
if {![info exists ::env(LAYOUT_SPEF)] || ![file exists $::env(LAYOUT_SPEF)]} {
  puts "layout: no parasitics"
  exit 1
}
read_spef $::env(LAYOUT_SPEF)
puts "layout: parasitics from $::env(LAYOUT_SPEF)"
report_parasitic_annotation

# Take the clock arrival at every register and macro clock pin. Latency
# counts from the clock port.
set flop_arrivals {}
set macro_arrivals {}
foreach pin [all_registers -clock [get_clocks $::env(LAYOUT_CLOCK)] -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flop_arrivals $early $late
  } else {
    lappend macro_arrivals $early $late
  }
}
puts "layout: [expr {[llength $flop_arrivals] / 2}] register and [expr {[llength $macro_arrivals] / 2}] macro clock pins"
foreach {kind arrivals} [list flop $flop_arrivals macro $macro_arrivals] {
  if {[llength $arrivals]} {
    puts "FIGURE insertion_${kind}_min_ps [format %.1f [tcl::mathfunc::min {*}$arrivals]]"
    puts "FIGURE insertion_${kind}_max_ps [format %.1f [tcl::mathfunc::max {*}$arrivals]]"
  }
}

# skew between launch and capture, as the timer reports it
foreach check {setup hold} {
  sta::redirect_string_begin
  report_clock_skew -$check -clock [get_clocks $::env(LAYOUT_CLOCK)] -digits 1
  set text [sta::redirect_string_end]
  puts $text
  if {[regexp "(-?\[0-9.\]+) +$check skew" $text -> skew]} {
    puts "FIGURE skew_${check}_ps $skew"
  }
}
puts "LAYOUT DONE"
