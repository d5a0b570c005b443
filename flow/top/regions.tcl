# Spine half regions

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# find the partitions of each half and the spine between the columns
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set spine_left [$die xMin]
set spine_right [$die xMax]
set spans [dict create north {} south {}]
set banks 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmb_bank"} {
    continue
  }
  if {![regexp {(\d+)$} [$inst getName] -> bank]} {
    error "top regions: no bank number in [$inst getName]"
  }
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
  dict lappend spans [expr {$bank < 4 ? "north" : "south"}] [$box yMin] [$box yMax]
  incr banks
}
if {$banks != 8} {
  error "top regions: expected 8 partitions, found $banks"
}

# Sort the half stages and return combines by the half they serve
set members [dict create north {} south {}]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {\.gen_half\[(\d)\]\.u_half/} $name -> half]} {
    dict lappend members [expr {$half == 0 ? "north" : "south"}] $inst
  } elseif {[regexp {\.u_combine\.u_(north|south)/} $name -> half]} {
    dict lappend members $half $inst
  }
}

# Fill each region to the placement density of the spine, less a margin
# for the sizing and buffering that placement adds to its cells. The placer
# closes a region to every other cell, so a region no larger than its own
# cells need leaves the rest of the spine to the ports and the allocator.
set fill [expr {$::env(PLACE_DENSITY) * 0.9}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]
set inset [expr {round(2.0 * $dbu)}]

# Put each region at the inner end of its half, beside the spine centre. A
# stage's broadcast spans both rows of its half wherever the stage stands,
# but at the inner end the other half's ports reach their stages and take
# their combined returns without running through the rows of this half.
foreach half {north south} {
  set count [llength [dict get $members $half]]
  if {$count == 0} {
    error "top regions: no half stage or return combine cells for the $half half"
  }
  set area 0.0
  foreach inst [dict get $members $half] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set width [expr {$spine_right - $spine_left}]
  set rows [expr {int(ceil($area / $fill / $width / $row_height))}]
  set ends [lsort -integer [dict get $spans $half]]
  if {$half eq "north"} {
    set edge [expr {[lindex $ends 0] + $inset}]
    set bottom [expr {$core_bottom + int(ceil(double($edge - $core_bottom) / $row_height)) * $row_height}]
    set top [expr {$bottom + $rows * $row_height}]
  } else {
    set edge [expr {[lindex $ends end] - $inset}]
    set top [expr {$core_bottom + int(floor(double($edge - $core_bottom) / $row_height)) * $row_height}]
    set bottom [expr {$top - $rows * $row_height}]
  }

  # create the region and add the cells
  set region [odb::dbRegion_create $block spine_$half]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $spine_left $bottom $spine_right $top
  foreach inst [dict get $members $half] {
    $region addInst $inst
  }
  puts [format "top regions: %s half, %d cells of %.0f um2 in %.2f %.2f %.2f %.2f um" $half $count \
    [expr {$area / $dbu / $dbu}] [expr {double($spine_left) / $dbu}] [expr {double($bottom) / $dbu}] \
    [expr {double($spine_right) / $dbu}] [expr {double($top) / $dbu}]]
}
