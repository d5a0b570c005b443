# Top layout picture

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set die [$block getDieArea]
set edge [ord::microns_to_dbu 2]
set gap [ord::microns_to_dbu 10]

# group the west and east signal pins into entries split by a 10 um gap
set entries {}
foreach side {west east} {
  set pins {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if { $side == "west" } {
      set on_side [expr {[$box xMin] <= [$die xMin] + $edge}]
    } else {
      set on_side [expr {[$box xMax] >= [$die xMax] - $edge}]
    }
    if { $on_side && [$bterm getSigType] == "SIGNAL" } {
      lappend pins [list [$box yCenter] [lindex [split [$bterm getName] _] 0]]
    }
  }
  set group {}
  foreach pin [lsort -integer -index 0 $pins] {
    if { $group != {} && [lindex $pin 0] - [lindex $group end 0] > $gap } {
      lappend entries [list $side $group]
      set group {}
    }
    lappend group $pin
  }
  if { $group != {} } {
    lappend entries [list $side $group]
  }
}
puts "top picture: [llength $entries] port entries on the west and east edges"

# Outside the GUI save_image takes only visibility options, so the colours
# and labels are set in a GUI session that closes when the script ends.
gui::show {
  # hide wires, fill and tap cells
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Shape Types/Special Routing/*" visible false
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/Fill cell" visible false
  gui::set_display_controls "Instances/Physical/Welltap" visible false

  # draw cells smaller than a pixel as dots
  gui::set_display_controls "Misc/Detailed view" visible true

  # colour and name the placement regions
  gui::set_display_controls "Misc/Regions" color "#ff00ff60"
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      add_label -position [list $x $y] -anchor center -color white [$region getName]
    }
  }

  # name each port entry beside its pins
  foreach entry $entries {
    lassign $entry side group
    set names [join [lsort -unique [lmap pin $group {lindex $pin 1}]] " "]
    set y [ord::dbu_to_microns [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]]
    if { $side == "west" } {
      set x [expr {[ord::dbu_to_microns [$die xMin]] + 3}]
      add_label -position [list $x $y] -anchor "left center" -color cyan $names
    } else {
      set x [expr {[ord::dbu_to_microns [$die xMax]] - 3}]
      add_label -position [list $x $y] -anchor "right center" -color cyan $names
    }
  }

  # save at a size that fits the whole top in about 600 pixels across
  save_image -resolution 0.45 $::env(PICTURE_OUT)
} false
puts "top picture: wrote $::env(PICTURE_OUT)"
