# Top power grid

# connect supplies of cells and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bring the M9 stripes out as pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails under the rows of the spine and channels
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# find the spine between the partition columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set spine_left [[$block getDieArea] xMin]
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cmb_bank"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $middle} {
    set spine_left [expr {max($spine_left, [$box xMax])}]
  } else {
    set spine_right [expr {min($spine_right, [$box xMin])}]
  }
}
set core_left [[$block getCoreArea] xMin]
set offset [expr {double($spine_left - $core_left) / $dbu + 1.0}]
set straps [expr {int((double($spine_right - $spine_left) / $dbu - 2.0) / 5.4) + 1}]
puts "top grid: spine from [expr {double($spine_left) / $dbu}] to [expr {double($spine_right) / $dbu}] um, $straps M5 strap pairs"

# Lift the rails to M8 on narrow M5 straps over the spine alone. The channels
# have no rows, and their M6 tracks stay free of via stacks.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps $straps

# Run the mesh over the whole die, 2 um stripes at 10 um for each net.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 1.5

# vias between them
# The deck limits M6 and M7 to 0.64 um across, and the stacks land on both
# layers, so each stack from M5 to M8 is cut to seven rows of vias. The cut
# pitches keep the V6 and V8 arrays to the deck's spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Feed each partition from every M9 stripe that crosses its M6 pins.
# The stack lands on M7 and M8 under the 2 um stripe, so it is cut to one
# column, which keeps the M7 landing within 0.64 um. The 0.288 um long V6
# cuts over the M6 pins need a 0.34 um pitch along them.
define_pdn_grid -name partitions -macro -cells {cmb_bank} -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M6 M9} -cut_pitch {0.34 0.08} -max_columns 1
