# Functional change with spare cells or new cells

# The change is a list of gates and pin moves in $::env(ECO_GATES), written
# with the procedures below. With ECO_NEW_CELLS unset or 0, each gate takes
# the nearest free spare of its kind, so no cell is added, moved or resized
# and the fill stays as it is. With ECO_NEW_CELLS = 1 each gate is a new
# cell at the centre of its inputs, legalized with every other cell held in
# place, and the fill is placed again around the new cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
global eco_touched eco_used eco_new_nets eco_new_cells eco_added
set eco_new_cells [expr {[info exists ::env(ECO_NEW_CELLS)] && $::env(ECO_NEW_CELLS) == 1}]
set eco_added {}
if {$eco_new_cells} {
  remove_fillers
}

# find an instance by its name, with the brackets in either form
proc eco_inst {name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\\[ \[ \\\] \]} $name] [string map {\[ \\\[ \] \\\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

# net on one pin of an instance
proc eco_net {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $name/$pin"
  }
  return [[$iterm getNet] getName]
}

# centre of an instance
proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# List the free spares: cells named spare_* whose output has no net.
set eco_free {}
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set free 0
    }
  }
  set master [[$inst getMaster] getName]
  if {$free && ![string match SDF* $master] && ![string match TIE* $master]} {
    lappend eco_free $inst
  }
}
puts "eco: [llength $eco_free] free spare gates"
set eco_touched {}
set eco_used {}
set eco_new_nets {}

# New cells of each kind
set eco_masters {INV INVx2_ASAP7_75t_R BUF BUFx2_ASAP7_75t_R NAND2 NAND2x1_ASAP7_75t_R
  NOR2 NOR2x1_ASAP7_75t_R AOI22 AOI22x1_ASAP7_75t_R}

# Add a new cell of the first kind at a point, to be legalized later.
proc eco_add {prefixes point name} {
  global eco_masters eco_added
  set block [ord::get_db_block]
  set kind [lindex $prefixes 0]
  set master [[ord::get_db] findMaster [dict get $eco_masters $kind]]
  set inst [odb::dbInst_create $block $master eco11_$name]
  lassign $point x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend eco_added [$inst getName]
  return $inst
}

# Take the free spare nearest a point whose master starts with one of the
# prefixes, or add a new cell in the new-cell mode.
proc eco_take {prefixes point {name ""}} {
  global eco_free eco_new_cells
  if {$eco_new_cells} {
    return [eco_add $prefixes $point $name]
  }
  lassign $point x y
  set best ""
  set best_distance Inf
  foreach inst $eco_free {
    set master [[$inst getMaster] getName]
    set kind 0
    foreach prefix $prefixes {
      if {[string match $prefix* $master]} {
        set kind 1
      }
    }
    if {!$kind} {
      continue
    }
    lassign [eco_centre $inst] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $prefixes left"
  }
  set index [lsearch -exact $eco_free $best]
  set eco_free [lreplace $eco_free $index $index]
  return $best
}

# Place of a net's driver, or of its first load. A net that is declared
# but not yet driven has none.
proc eco_net_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [eco_centre [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    return ""
  }
  return [eco_centre [[lindex $iterms 0] getInst]]
}

# move one pin to a net
proc eco_connect {iterm net} {
  global eco_touched
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    lappend eco_touched [$old getName]
    $iterm disconnect
  }
  $iterm connect $net
  lappend eco_touched [$net getName]
}

# Declare a new net ahead of its driver, so that a gate that needs it early
# can take a spare first.
proc eco_declare {name} {
  global eco_new_nets
  odb::dbNet_create [ord::get_db_block] $name
  lappend eco_new_nets $name
  return $name
}

# centre of the input drivers and of the named instances
proc eco_point {nets instances} {
  set block [ord::get_db_block]
  set points {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    set point [eco_net_point $net]
    if {$point ne ""} {
      lappend points $point
    }
  }
  foreach name $instances {
    lappend points [eco_centre [eco_inst $name]]
  }
  if {[llength $points] == 0} {
    error "eco: no place known for a gate on $nets"
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Connect a taken spare's inputs, then its output to a new or declared net.
proc eco_build {inst output pins} {
  global eco_used eco_new_nets
  set block [ord::get_db_block]
  $inst setDoNotTouch 0
  foreach {pin name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: [$inst getName] has no pin $pin"
    }
    eco_connect $iterm [$block findNet $name]
  }
  set net [$block findNet $output]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $output]
    lappend eco_new_nets $output
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      error "eco: $output already has a driver"
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      eco_connect $iterm $net
    }
  }
  lassign [eco_centre $inst] cx cy
  set dbu [$block getDbUnitsPerMicron]
  lappend eco_used [list [$inst getName] [[$inst getMaster] getName] \
    [format %.2f [expr {double($cx) / $dbu}]] [format %.2f [expr {double($cy) / $dbu}]] $output]
  puts [format "eco: %s (%s) at %.2f %.2f drives %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] $output]
  return $output
}

# Build one gate from a spare: eco_gate MASTER_PREFIX OUTPUT_NET {PIN NET ...}
# ?INSTANCE ...?. The gate goes nearest the centre of its input drivers and
# of the instances named after the pins.
proc eco_gate {prefix output pins args} {
  set nets {}
  foreach {pin name} $pins {
    lappend nets $name
  }
  set inst [eco_take [list $prefix] [eco_point $nets $args] $output]
  return [eco_build $inst $output $pins]
}

# Build a logic function from the nearest spare that can give it:
# eco_logic FUNCTION OUTPUT_NET {NET ...} ?INSTANCE ...?. A NAND2 or NOR2
# can also be an AOI22 with its inputs joined in pairs, once no spare of
# its own kind is left.
proc eco_logic {function output inputs args} {
  switch $function {
    inv {set forms {INV {A 0}}}
    nand2 {set forms {NAND2 {A 0 B 1} AOI22 {A1 0 A2 1 B1 0 B2 1}}}
    nor2 {set forms {NOR2 {A 0 B 1} AOI22 {A1 0 A2 0 B1 1 B2 1}}}
    aoi22 {set forms {AOI22 {A1 0 A2 1 B1 2 B2 3}}}
    default {error "eco: no function $function"}
  }
  set point [eco_point $inputs $args]
  if {[catch {eco_take [lrange [dict keys $forms] 0 0] $point $output} inst]} {
    set inst [eco_take [dict keys $forms] $point $output]
  }
  set master [[$inst getMaster] getName]
  dict for {prefix form} $forms {
    if {[string match $prefix* $master]} {
      set pins {}
      foreach {pin index} $form {
        lappend pins $pin [lindex $inputs $index]
      }
      return [eco_build $inst $output $pins]
    }
  }
}

# move a pin of a design cell to a new net
proc eco_move {name pin net_name} {
  set block [ord::get_db_block]
  set iterm [[eco_inst $name] findITerm $pin]
  eco_connect $iterm [$block findNet $net_name]
  puts "eco: $name/$pin now on $net_name"
}

# record each net's routed length
proc eco_lengths {} {
  set lengths {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set lengths [$net getName] [$wire getLength]
    }
  }
  return $lengths
}
set lengths_before [eco_lengths]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# apply the change
source $::env(ECO_GATES)

# Legalize the new cells with every other cell held in place, then fill
# the rows again and join the new cells to the supplies.
if {$eco_new_cells} {
  set held {}
  foreach inst [$block getInsts] {
    if {[lsearch -exact $eco_added [$inst getName]] < 0 && [$inst isPlaced]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $held {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  foreach name $eco_added {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend eco_touched [[$iterm getNet] getName]
      }
    }
  }
  puts "eco: [llength $eco_added] new cells legalized"
}

# every new net has one driver
foreach name $eco_new_nets {
  set drivers 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    }
  }
  if {$drivers != 1} {
    error "eco: net $name has $drivers drivers"
  }
}

# Route the changed nets again: remove their wires, and let the global and
# detailed router join their pins.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set eco_touched [lsort -unique $eco_touched]
foreach name $eco_touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set ::route_report $::env(REPORTS_DIR)/5_eco_drc.rpt
detailed_route -output_drc $::route_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
source [file join [file dirname [info script]] .. common route_faults.tcl]

# Hold the base layers: every cell keeps its master, place and orientation.
# In the new-cell mode only the new cells and the fill may differ.
set moved 0
set resized 0
set fill 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$eco_new_cells && [lsearch -exact $eco_added $name] >= 0} {
    continue
  }
  if {$eco_new_cells && [[$inst getMaster] getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  if {![dict exists $cells_before $name]} {
    error "eco: cell $name was added"
  }
  lassign [dict get $cells_before $name] master location orient
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
set kept [expr {[llength [$block getInsts]] - $fill - [llength $eco_added]}]
if {$kept != [dict size $cells_before] || $moved || $resized} {
  error "eco: the design's cells changed ($moved moved, $resized resized, $kept of [dict size $cells_before] kept)"
}

# time the new logic on extracted wires
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set new_nets [get_nets $eco_new_nets]
set record [open $::env(ECO_RECORD) w]
set kind [expr {$eco_new_cells ? "new" : "spare"}]
puts $record "# $kind cells used: instance, master, x and y in um, net driven"
foreach used $eco_used {
  lassign $used name master x y output
  lassign [eco_centre [$block findInst $name]] cx cy
  puts $record [format "%s %s %s %.2f %.2f %s" $kind $name $master [expr {double($cx) / $dbu}] \
    [expr {double($cy) / $dbu}] $output]
}
set lengths_after [eco_lengths]
set rerouted 0
set added 0
dict for {name length} $lengths_after {
  if {![dict exists $lengths_before $name]} {
    incr rerouted
    set added [expr {$added + $length}]
  } elseif {[dict get $lengths_before $name] != $length} {
    incr rerouted
    set added [expr {$added + $length - [dict get $lengths_before $name]}]
  }
}
puts $record "cells_added [llength $eco_added]"
puts $record "fill_cells_after $fill"
puts $record "cells_removed 0"
puts $record "cells_moved $moved"
puts $record "cells_resized $resized"
puts $record "spares_used [expr {$eco_new_cells ? 0 : [llength $eco_used]}]"
puts $record "nets_rerouted $rerouted"
puts $record [format "wire_added_um %.1f" [expr {double($added) / $dbu}]]
close $record
puts "eco: [llength $eco_used] $kind cells used, $rerouted nets rerouted, [format %.1f [expr {double($added) / $dbu}]] um of wire added"

# worst paths through the new logic
puts "eco: worst setup path through the new logic"
report_checks -through $new_nets -path_delay max -format full_clock_expanded -digits 1
puts "eco: worst hold path through the new logic"
report_checks -through $new_nets -path_delay min -format full_clock_expanded -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

write_db $::env(RESULTS_DIR)/5_eco.odb
