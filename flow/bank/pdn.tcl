# Bank power grid

# connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bring the M6 straps out as pins, where the top joins them from above.
define_pdn_grid -name bank -voltage_domains CORE -pins M6

# rails under the rows
add_pdn_stripe -grid bank -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -followpins

# Run straps over cells and macros. The floorplan keeps the M6 pins off them.
lassign $::env(STRAP_M5) width spacing pitch offset
add_pdn_stripe -grid bank -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $::env(STRAP_M6) width spacing pitch offset
add_pdn_stripe -grid bank -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset

# vias between them
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}
add_pdn_connect -grid bank -layers {M5 M6}

# Join the macros' M4 rails to the M5 straps that cross them.
define_pdn_grid -name macros -macro -cells {fakeram.*} -voltage_domains CORE -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M5}
