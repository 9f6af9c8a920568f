# ============================================================================
# picture.tcl  Layout picture from a DEF
# ============================================================================
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [list [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
                [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

# Supply wires are hidden so the cells and macros stay visible.
gui::fit
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The floorplan view shows cells, macros and the clock wiring without the
# signal wiring, which covers everything at this size.
if {[info exists ::env(LAYOUT_VIEW)] && $::env(LAYOUT_VIEW) eq "floorplan"} {
  gui::set_display_controls "Nets/Signal" visible false
}

# The clock view shows the clock wiring alone over the macros.
if {[info exists ::env(LAYOUT_VIEW)] && $::env(LAYOUT_VIEW) eq "clock"} {
  gui::set_display_controls "Nets/Signal" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
}
set width 2400
if {[info exists ::env(LAYOUT_WIDTH)]} {
  set width $::env(LAYOUT_WIDTH)
}
save_image -area $area -width $width $::env(LAYOUT_IMAGE)
exit
