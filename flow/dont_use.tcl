# ----------------------------------------------------------------------------
# dont_use.tcl : don't-use list ahead of the floorplan repair
# ----------------------------------------------------------------------------
# The flow's floorplan stage repairs timing without setting the list, which
# the later stages set for themselves.
set_dont_use $::env(DONT_USE_CELLS)
