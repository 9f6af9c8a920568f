# ============================================================================
# final_timing.tcl  Clock and timing reports on the extracted layout
# ============================================================================
# The flow reads the extracted parasitics for one corner only, so they are
# read again for each.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# The flow's own hold margins are taken off, so slack is reported against
# the constraints as they stand.
source [file join [file dirname [info script]] hold_margins.tcl]
unset_clock_uncertainty -hold $hold_margin_pins

source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] hold_report.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
report_check_types -max_slew -max_capacitance -max_fanout -violators
