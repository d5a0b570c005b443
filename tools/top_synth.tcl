# cmb_top synthesis

set out [lindex $argv 0]
set_thread_count $::env(TOP_THREADS)

# Read the slow corner
foreach lib $::env(TOP_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(TOP_DONT_USE)

# Read the partition's timing view
# Without one the partition stays a black box whose pins synthesis guesses.
set bank_lib $::env(TOP_BANK_LIB)
if {[file exists $bank_lib]} {
    puts "cmb_bank timing from $bank_lib"
    read_liberty $bank_lib
} else {
    puts "cmb_bank has no timing view yet and stays a black box"
}

# Keep every register of the RTL
# Registers that are constant or equal from reset on would otherwise be
# merged, which the register check against the RTL cannot follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep the spine halves' modules
# Each half's return combine and last request stage stay modules of their own,
# so that the floorplan can hold them beside their banks and only one bus of
# each port crosses the spine centre.
set_keep_hierarchy -in_place cmb_half_combine cmb_half_stage

# Read the design
read_rtl -top cmb_top -blackbox cmb_bank $::env(TOP_RTL)
link_design cmb_top
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

# keep clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}
puts "top synthesis: [llength $gates] clock gates kept"

# Build
synthesize -effort medium -stages $out/stages
report_results
stat

# Write the netlist
write_netlist $out/cmb_top.v
report_checks -path_count 5 > $out/timing.rpt
report_cell_usage -flat > $out/cells.rpt
puts "top synthesis: wrote $out/cmb_top.v"
