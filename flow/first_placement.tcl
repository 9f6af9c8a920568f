# ============================================================================
# first_placement.tcl  Spare cells on the first placement
# ============================================================================
source [file join [file dirname [info script]] spare_cells.tcl]
