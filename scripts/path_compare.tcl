# ============================================================================
# path_compare.tcl  One path under two sets of parasitics
# ============================================================================
# Reads the routed database with one corner's libraries and reports the
# worst path to ENDPOINT, clock expanded, first with SPEF_A and then with
# SPEF_B, so that the flow's extraction can be set against sign-off's.
foreach name {ODB LIBS SDC CORNER ENDPOINT SPEF_A SPEF_B} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  path_compare: $name is not set"
    exit 1
  }
}
foreach library [split [string trim $::env(LIBS)]] {
  read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]

foreach spef [list $::env(SPEF_A) $::env(SPEF_B)] {
  if {![file exists $spef]} {
    puts "FAIL  path_compare: $spef is missing"
    exit 1
  }
  read_spef $spef
  puts "==== $::env(CORNER) with [file tail [file dirname $spef]]/[file tail $spef]"
  set paths [find_timing_paths -to [get_pins $::env(ENDPOINT)] -path_delay [expr {$::env(CORNER) eq "FF" ? "min" : "max"}]]
  if {[llength $paths] == 0} {
    puts "FAIL  path_compare: no path to $::env(ENDPOINT)"
    exit 1
  }
  report_checks -to [get_pins $::env(ENDPOINT)] -path_delay [expr {$::env(CORNER) eq "FF" ? "min" : "max"}] \
    -format full_clock_expanded -fields {slew cap} -digits 1
}
