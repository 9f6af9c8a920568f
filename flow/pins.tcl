# ============================================================================
# pins.tcl  Port sides for gelada_rru
# ============================================================================
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set centre [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]

set west  {}
set east  {}
set clock {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  switch -glob -- $name {
    s_req_*  { lappend west $name }
    m_res_*  -
    m_exc_*  { lappend east $name }
    clk      -
    rst_n    { lappend clock $name }
    default  { lappend south $name }
  }
}

# ---------------------------------------------------------------- sides
set_io_pin_constraint -pin_names $west -region left:*
set_io_pin_constraint -pin_names $east -region right:*

# APB, test and scan ports stay within 45 um of the south centre, with
# the clock and the core reset in its middle.
set_io_pin_constraint -pin_names $clock \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 1.0}] [expr {$centre + 1.0}]]
set_io_pin_constraint -pin_names $south \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 45.0}] [expr {$centre + 45.0}]]
