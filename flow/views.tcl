# ============================================================================
# views.tcl  Hand-off views of the routed layout, one corner a session
# ============================================================================

# ---------------------------------------------------------------- libraries
# Only one corner's libraries are loaded. With several in one session the
# fast model took the slow corner's clock-to-output. The memories have a
# typical view alone, which serves every corner.
set corner $::env(VIEWS_CORNER)
set corner_libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($corner_libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}

# Routed layout
read_db $::env(VIEWS_RESULTS)/6_final.odb

# ---------------------------------------------------------------- parasitics
# The extraction rules hold one model, so every corner is extracted alike.
# The mode sessions read the slow corner's file.
set views $::env(VIEWS_DIR)
set mode  $::env(VIEWS_MODE)
set spef  $views/gelada_rru_$corner.spef
if {$mode eq "model"} {
  source [file join [file dirname [info script]] via_resistance.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
}
read_spef $spef

# ---------------------------------------------------------------- constraints
# The port budgets take their reference pin from the clock arrivals, so the
# parasitics come first. They are read again after the loads are set.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
read_spef $spef

# Slack and the compared output
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -to [get_ports $::env(VIEWS_OUTPUT)] -format full_clock_expanded -digits 1

# ---------------------------------------------------------------- views
# The model_1450 sessions write the models again under the faster grade's
# constraints, from the parasitics of the model sessions.
if {$mode in {model model_1450}} {
  write_timing_model -library_name gelada_rru_$corner $views/gelada_rru_$corner.lib
} else {
  write_sdc $views/gelada_rru_$mode.sdc
}

if {$mode eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/gelada_rru.lef
}
