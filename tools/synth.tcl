# Synthesis of one level

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# read cells, then macros
# The first library sets the time unit, and the macros' views are in ns.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
  read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# keep registers as written
# Registers must pair by name with the RTL, so none is joined, dropped or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read sources
set parameters {}
foreach setting $::env(SYNTH_PARAMETERS) {
  lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
link_design $top
puts "synthesis: linked $top"

# constraints
# The signoff helper is read from its own folder.
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# keep clock gates
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "synthesis: [llength $gates] clock gates kept"

# build
synthesize -stages $out/stages
report_results
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
write_netlist $out/netlist.v
puts "synthesis: wrote $out/netlist.v"
