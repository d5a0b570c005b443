# Bank well taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_ROW_KEEPOUT) left bottom right top
set left [expr {round($left * $dbu)}]
set bottom [expr {round($bottom * $dbu)}]
set right [expr {round($right * $dbu)}]
set top [expr {round($top * $dbu)}]

# Cut the rows across the macro row, so that its channels and the pockets
# beside the check macros get neither cells nor taps.
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set row_left [$box xMin]
  set row_right [$box xMax]
  set row_bottom [$box yMin]
  odb::dbRow_destroy $row
  set start [expr {$row_left + int(ceil(double($right - $row_left) / $spacing)) * $spacing}]
  set sites [expr {($row_right - $start) / $spacing}]
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $start $row_bottom $orient HORIZONTAL $sites $spacing
  }
  incr cut
}
puts "bank taps: cut $cut rows at the macro row"

# keep the placer off the macro row too
odb::dbBlockage_create $block $left $bottom $right $top

# place taps
tapcell \
  -distance 24 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_HALO) \
  -halo_width_y $::env(MACRO_HALO)
