# ============================================================================
# clock_repair.tcl  Tree balance, then setup and hold repair
# ============================================================================
source [file join [file dirname [info script]] clock_balance.tcl]

# Chains are stitched once the tree stands, along its leaves.
source [file join [file dirname [info script]] scan_stitch.tcl]

# The constraints count port budgets from the clocks' mean arrival once the
# tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
source [file join [file dirname [info script]] port_buffers.tcl]

source [file join [file dirname [info script]] hold_margins.tcl]
set_clock_uncertainty -hold 15 $hold_margin_pins
detailed_placement
estimate_parasitics -placement

# Hold is repaired once, after global routing, where the heads are balanced
# again on the routes and move by up to a delay cell. Hold buffers put in
# here would partly serve clock arrivals that no longer stand.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- reports
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] hold_report.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
