# Top final report preparation

# Give M8 and M9 the resistance of the extraction rules. The platform sets
# none for them, and the grid analysis of the final report stops on the top's
# M8 and M9 mesh without it.
set_layer_rc -layer M8 -resistance 8.44656e-3
set_layer_rc -layer M9 -resistance 8.89465e-3
