# ============================================================================
# clock_repair.tcl  Tree balance, then setup and hold repair
# ============================================================================
source [file join [file dirname [info script]] clock_balance.tcl]

# The constraints count port budgets from the clocks' mean arrival once the
# tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
source [file join [file dirname [info script]] port_buffers.tcl]

# The memories' inputs need about 50 ps of hold from typical-only views,
# which sign-off read a few ps tighter than this flow. Repair keeps 15 ps
# more in hand there, with a hold uncertainty of 25 ps in place of the
# constraints' 10 at the memories' clock pins.
set memory_clocks [lmap iterm $::clock_macro_pins {sta::db_to_sta_pin $iterm}]
set_clock_uncertainty -hold 25 $memory_clocks
detailed_placement
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
