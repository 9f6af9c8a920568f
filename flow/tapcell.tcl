# ============================================================================
# tapcell.tcl  Well taps, also in the short rows beside macros
# ============================================================================
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# ---------------------------------------------------------------- short rows
# tapcell leaves rows of under 14 um without a tap, and the logic channels
# beside the macro columns are such rows. Each one gets a tap at its west end.
set block [ord::get_db_block]
set db    [ord::get_db]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [$box xMin]
  }
}

set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  if {[$box xMax] - [$box xMin] < [$tap_master getWidth]} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIRM
  incr added
}
utl::report "Taps: $added added in rows that had none."
