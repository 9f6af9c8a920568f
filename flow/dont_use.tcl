# ============================================================================
# dont_use.tcl  Dont-use list for steps that repair without it
# ============================================================================
# The flow's floorplan and post-placement repairs do not set the list, and
# the resizer then picks cells that the platform bars.
set_dont_use $::env(DONT_USE_CELLS)
