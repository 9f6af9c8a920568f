# ============================================================================
# route_report.tcl  Clock and timing reports on global routes
# ============================================================================
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] hold_report.tcl]
source [file join [file dirname [info script]] timing_summary.tcl]
