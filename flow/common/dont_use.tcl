# Cells left unused

# Bar the cells in steps that repair timing before the flow's own placement
# steps bar them.
set_dont_use $::env(DONT_USE_CELLS)
