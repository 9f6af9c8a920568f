# ============================================================================
# post_global_place.tcl  Merge spare groups and the scan enable tree
# ============================================================================
set spare_stage merge
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_enable_tree.tcl]
