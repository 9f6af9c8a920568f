# ============================================================================
# post_floorplan.tcl  Scan swap and the respin's held nets
# ============================================================================
source [file join [file dirname [info script]] scan_swap.tcl]

# ---------------------------------------------------------------- respin nets
# The respin's spare gates take over each merge's head_first net and read
# its head_pop net, so repair must neither buffer nor rename them.
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {u_merge\.head_(first|pop)$} [string map {\\ ""} [$net getName]]]} {
    $net setDoNotTouch 1
    incr held
  }
}
if {$held != 4} {
  utl::error FLW 915 "Expected the head_first and head_pop nets of both merges, found $held."
}
utl::report "Respin nets: $held held against repair."
