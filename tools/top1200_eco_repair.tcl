# ECO repair of setup, hold and limits, 1.2 GHz grade

# Count the port budgets from the routed tree's mean arrival, as sign-off
# does. The routed database keeps the reference register chosen on the placed
# tree, which in grade run G17 stood about 35 ps after the routed mean, so
# repair saw the fetch port's outputs that much easier than sign-off did and
# left them 39.5 ps short.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# repair as release 1.x does
source [file join [file dirname [info script]] eco_repair.tcl]

# Bring the SLVT share back under its limit, which the repairs of grade run
# G7 took to 30.9% at the top, mostly with buffers far from the late paths.
source [file join [file dirname [info script]] .. flow top1200 slvt_recovery.tcl]
