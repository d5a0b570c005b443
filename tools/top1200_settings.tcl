# Top settings of every layout stage, 1.2 GHz grade

source [file join [file dirname [info script]] top_settings.tcl]

# Let repair rebuild and place again the cones that it changes. At normal
# effort the fetch port's ready input still ran through seven gates to the
# output buffer's head, where a select of two precomputed values would do.
set_effort high
