# SLVT recovery on the routed top

# Count the logic cells and the SLVT ones among them.
proc slvt_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      continue
    }
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  return [list $cells $slvt]
}

# Give SLVT cells with much setup slack their LVT twin, most slack first,
# until the share is down to the target. The twin has the same footprint,
# so no cell moves and no wire changes. The timer's own command swaps them,
# so that it times each swap at once. The clock tree stays SLVT: its cells
# drive clock nets or clock pins, and their slack is that of the paths they
# launch.
set block [ord::get_db_block]
set db [ord::get_db]
set least_slack 60
set target_share 0.25
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
lassign [slvt_counts $block] cells slvt
puts "slvt recovery: $slvt of $cells cells SLVT before"

set candidates {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_SL $name] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  set twin [$db findMaster [string range $name 0 end-2]L]
  if {$twin eq "NULL"} {
    continue
  }

  # Leave flops alone, since their output slack says nothing of the paths
  # that they capture.
  if {[[$inst getMaster] isSequential]} {
    continue
  }
  set worst ""
  set clock 0
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
      continue
    }
    if {[[$term getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
    foreach load [[$term getNet] getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    set slack [get_property [get_pins [$inst getName]/[[$term getMTerm] getName]] slack_max]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  if {!$clock && $worst ne "" && $worst > $least_slack} {
    lappend candidates [list $worst $inst $twin]
  }
}

set swapped [dict create]
foreach candidate [lsort -real -decreasing -index 0 $candidates] {
  if {$slvt <= $target_share * $cells} {
    break
  }
  lassign $candidate slack inst twin
  dict set swapped [$inst getName] [[$inst getMaster] getName]
  replace_cell [$inst getName] [$twin getName]
  incr slvt -1
}
puts "slvt recovery: [dict size $swapped] cells with over $least_slack ps of setup slack made LVT, [llength $candidates] could be"

# Put SLVT back on every path that the swaps left with less than the
# margin, and on the loads of its nets, until none is left. The slack of a
# cell alone can overstate what a path has once several of its cells are
# swapped, and a swapped load changes the slew of the net it hangs on.
set margin 10
set restored 0
set settled 0
for {set round 1} {$round <= 20} {incr round} {
  set again 0
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      set instance [$pin instance]
      if {$instance eq "NULL" || [get_full_name $instance] eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name $instance]]
      if {$inst eq "NULL"} {
        continue
      }
      set near [list $inst]
      foreach term [$inst getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
          foreach load [[$term getNet] getITerms] {
            lappend near [$load getInst]
          }
        }
      }
      foreach cell $near {
        set name [$cell getName]
        if {[dict exists $swapped $name]} {
          replace_cell $name [dict get $swapped $name]
          dict unset swapped $name
          incr slvt
          incr again
        }
      }
    }
  }
  incr restored $again
  puts "slvt recovery: round $round made $again cells SLVT again"
  if {$again == 0} {
    set settled 1
    break
  }
}

# Stop the stage when the last round still found swapped cells, because
# the paths under the margin are then not known to be restored.
if {!$settled} {
  error "slvt recovery: round 20 still made cells SLVT again, so paths under $margin ps may keep LVT cells"
}
puts "slvt recovery: $restored cells made SLVT again on paths under $margin ps"
puts "slvt recovery: $slvt of $cells cells SLVT after, [format %.1f [expr {100.0 * $slvt / $cells}]]%"
