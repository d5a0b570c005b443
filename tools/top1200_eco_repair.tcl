# ECO repair of setup, hold and limits, 1.2 GHz grade

# repair as release 1.x does
source [file join [file dirname [info script]] eco_repair.tcl]

# Bring the SLVT share back under its limit, which the repairs of grade run
# G7 took to 30.9% at the top, mostly with buffers far from the late paths.
source [file join [file dirname [info script]] .. flow top1200 slvt_recovery.tcl]
