# ============================================================================
# hold_cells.tcl  Delay cells for hold repair
# ============================================================================
# The platform bars every xp67 cell, the kit's hold buffers among them. A
# hold buffer gives two to three times the delay of the least buffer for
# the same area, which the memories' 50 ps input hold needs at the fast
# corner.
unset_dont_use [get_lib_cells HB*xp67_ASAP7_75t_*]

# Settings of the layout tool for its repair, where the tool set has any
if {[info exists ::env(LAYOUT_TOOL_HOOK)] && $::env(LAYOUT_TOOL_HOOK) ne ""} {
  source $::env(LAYOUT_TOOL_HOOK)
}
