# ============================================================================
# die_area.tcl  Die and core size from macros and cell area
# ============================================================================
source [file join [file dirname [info script]] dont_use.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- areas
# Flops are counted at the size of their scan twin, which replaces them
# right after the floorplan.
set cell_area  0.0
set macro_area 0.0
set trie_height 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[regsub {^DFFHQN(x[0-9]+)} $name {SDFH\1} scan_name]} {
    set twin [$db findMaster $scan_name]
    if {$twin ne "NULL"} { set master $twin }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {$name eq "fakeram_256x128"} {
      set trie_height [expr {double([$master getHeight]) / $dbu}]
    }
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
if {$trie_height == 0.0} {
  utl::error FLW 901 "No fakeram_256x128 macro in the netlist."
}

# ---------------------------------------------------------------- core
# Two trie macros and the strip between them set the height. The width
# gives the target utilization, but never less than the ten macro columns
# with their channels and the narrowest west and east strips need. The
# east strip holds the register file column, the encapsulation macro and
# the output registers.
set utilization  0.63
set middle_strip 15.0
set channel      9.0
set column_width 16.72
set west_least   25.0
set east_least   55.0

set site "NULL"
foreach lib [$db getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} { set site $found }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]

set rows        [expr {int(ceil((2 * $trie_height + $middle_strip) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set min_width   [expr {$west_least + 10 * ($channel + $column_width) + $east_least}]
set area_width  [expr {($cell_area + $macro_area) / ($utilization * $core_height)}]
set core_width  [expr {max($min_width, $area_width)}]
set sites       [expr {int(ceil($core_width / $site_width))}]
set core_width  [expr {$sites * $site_width}]

# Width beyond the least goes to the two strips in equal parts. The macro
# placement reads the strips from these properties.
set spare [expr {$core_width - $min_width}]
odb::dbDoubleProperty_create $block floorplan_west_strip [expr {$west_least + $spare / 2}]
odb::dbDoubleProperty_create $block floorplan_east_strip [expr {$east_least + $spare / 2}]
odb::dbDoubleProperty_create $block floorplan_channel $channel

set margin  $::env(CORE_MARGIN)
set core_x0 [expr {ceil($margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($margin / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1  [expr {$core_x1 + $core_x0}]
set die_y1  [expr {$core_y1 + $core_y0}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_x1 $die_y1]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $core_x0 $core_y0 $core_x1 $core_y1]

utl::report [format "Die area: %d cells of %.1f um2, macros %.1f um2" $cell_count $cell_area $macro_area]
utl::report [format "Die area: core %.3f x %.3f um (least width %.2f, width for %.0f%% %.2f)" \
  $core_width $core_height $min_width [expr {100 * $utilization}] $area_width]
utl::report [format "Die area: die %.3f x %.3f um, aspect %.2f, utilization %.1f%%, strips %.1f and %.1f um" \
  $die_x1 $die_y1 [expr {$die_x1 / $die_y1}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  [expr {$west_least + $spare / 2}] [expr {$east_least + $spare / 2}]]
