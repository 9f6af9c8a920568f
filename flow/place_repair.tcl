# ============================================================================
# place_repair.tcl  Setup repair after placement
# ============================================================================
# Hold is left to the repair after global routing. Under ideal clocks the
# memories and the register heads stand at one latency, which the tree
# does not keep, and hold buffers put in here mostly serve arrivals that
# never exist.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_5_place_dp.odb 3_place.sdc
source [file join [file dirname [info script]] dont_use.tcl]

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement

estimate_parasitics -placement
report_metrics 3 "place repair timing" true false
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair_timing.odb
