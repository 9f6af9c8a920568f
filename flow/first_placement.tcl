# ============================================================================
# first_placement.tcl  Spare cells and scan chains on the first placement
# ============================================================================
source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
