# ============================================================================
# timing_report.tcl  Setup paths of a saved stage at the slow corner
# ============================================================================
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_ODB) $::env(REPORT_SDC)
estimate_parasitics -placement

utl::report "Instances: [sta::network_leaf_instance_count]"
report_design_area

# ---------------------------------------------------------------- whole design
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -format end -digits 1
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1

# ---------------------------------------------------------------- by unit
# Worst path ending in each trie level (its registers, clock gate enables
# and macro inputs) and in each merge, in either pipe, then at the scan
# enables.
proc worst_into {label pins} {
  set pins [get_pins -quiet -filter "direction == input" $pins]
  if {[llength $pins] == 0} {
    utl::report [format "%-12s no endpoints" $label]
    return
  }
  set paths [find_timing_paths -to $pins -path_delay max -corner slow -group_path_count 1]
  if {[llength $paths] == 0} {
    utl::report [format "%-12s no constrained path" $label]
    return
  }
  set path [lindex $paths 0]
  utl::report [format "%-12s slack %7.1f ps  from %s  to %s" $label [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc unit_pins {base} {
  return [concat [get_pins -quiet "$base.*/D"] [get_pins -quiet "$base.*/ENA"] \
                 [get_pins -quiet "$base.u_mem.u_macro/*"]]
}

worst_into root [unit_pins *u_root]
for {set level 1} {$level <= 8} {incr level} {
  worst_into "level $level" [unit_pins *u_level_$level]
}
worst_into target [unit_pins *u_target]
worst_into merge [unit_pins *u_merge]
worst_into "scan enable" [get_pins -quiet */SE]

report_checks -path_delay max -corner slow -to [get_pins -quiet -filter "direction == input" [unit_pins *u_merge]] \
  -fields {slew cap fanout} -digits 1
