# Partition timing and abstract views

# One corner a session, since a view written with several corners loaded
# takes the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# Read the constraints without driving cells, which would count a port
# driver into every arc, and with scan_en free, so that the scan ports keep
# their arcs.
set ::env(SCAN_ENABLE_FREE) 1
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# write the corner's timing model
set out $::env(VIEW_OUT)
file mkdir $out

# Record the registers' mean clock arrival from the clock pin, from which the
# partition's port budgets count.
set mean [mean_clock_arrival clk]
set handle [open $out/cmb_bank_$corner.mean w]
puts $handle $mean
close $handle
puts "views: mean clock arrival $mean ps at the $corner corner"
write_timing_model -library_name cmb_bank_$corner -cell_name cmb_bank $out/cmb_bank_$corner.lib
puts "views: wrote $out/cmb_bank_$corner.lib"

# write the abstract once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/cmb_bank.lef
  puts "views: wrote $out/cmb_bank.lef"
}
