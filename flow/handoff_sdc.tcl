# Stand-alone constraints of one level

# read the routed layout
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_def $::env(HANDOFF_DEF)
puts "handoff: [llength [get_cells *]] instances from $::env(HANDOFF_DEF)"

# Read the parasitics with the divider that the file declares, as sign-off
# does. The DEF's flat names hold '/', and with the timer's own divider a
# third of the drivers would lose some or all of their parasitics.
set handle [open $::env(HANDOFF_SPEF)]
set divider /
while {[gets $handle line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*NAME_MAP*" $line]} {
    break
  }
}
close $handle
sta::set_path_divider $divider
read_spef $::env(HANDOFF_SPEF)
sta::set_path_divider /
report_parasitic_annotation

# The port budgets count from the mean clock arrival, which the project's
# constraints measure on the built tree and turn into a reference pin.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
puts "handoff: read $::env(HANDOFF_SDC)"

# write the resolved constraints
set out $::env(HANDOFF_OUT)
file mkdir [file dirname $out]
write_sdc -no_timestamp $out
set handle [open $out]
set text [read $handle]
close $handle

# Refuse a file that still needs the sign-off setup.
foreach word {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival} {
  if {[string first $word $text] >= 0} {
    file delete $out
    puts "handoff: FAIL $out still names $word"
    exit 1
  }
}

# A port delay without a reference pin counts from the clock source, which
# means the mean arrival was never measured.
set referenced [regexp -all -- {-reference_pin} $text]
if {!$referenced} {
  file delete $out
  puts "handoff: FAIL no port delay in $out has a reference pin"
  exit 1
}
puts "handoff: wrote $out with $referenced port delays at a reference pin"
