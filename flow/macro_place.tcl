# ============================================================================
# macro_place.tcl  Trie columns, register files and encapsulation macro
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set core_x1 [$core xMax]
set core_y1 [$core yMax]

# ---------------------------------------------------------------- macros by name
# Each macro is found by its master and a pattern on its instance name, so
# separators and generate names of the netlist do not matter. The pipe
# number comes from u_pipe_<p>, g_pipe[<p>] or u_ctx_mem_<p>.
set column {}
set register_files {}
set encapsulation {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set pipe ""
  regexp {(?:^|[./])[gu]_pipe(?:_|\\?\[)(\d+)} $name -> pipe
  if {$pipe eq ""} { regexp {u_(?:ctx|res)_mem_(\d+)} $name -> pipe }
  if {$master eq "fakeram_256x64" && $pipe ne "" && [regexp {[./]u_root[./]} $name]} {
    dict lappend column "$pipe 0" $inst
  } elseif {$master eq "fakeram_256x128" && $pipe ne "" && [regexp {[./]u_level_?(\d+)[./]} $name -> level]} {
    dict lappend column "$pipe $level" $inst
  } elseif {$master eq "fakeram_256x64" && $pipe ne "" && [regexp {[./]u_target[./]} $name]} {
    dict lappend column "$pipe 9" $inst
  } elseif {$master eq "fakeregfile_128x64" && $pipe ne "" && [regexp {(?:^|[./])u_(ctx|res)_mem} $name -> kind]} {
    dict lappend register_files "$kind $pipe" $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {(?:^|[./])u_encap[./]} $name]} {
    lappend encapsulation $inst
  } else {
    utl::error FLW 920 "Macro $name ($master) has no place in the floorplan."
  }
}
foreach pipe {0 1} {
  for {set index 0} {$index < 10} {incr index} {
    if {![dict exists $column "$pipe $index"] || [llength [dict get $column "$pipe $index"]] != 1} {
      utl::error FLW 921 "Pipe $pipe needs exactly one macro in column $index."
    }
  }
  foreach kind {ctx res} {
    if {![dict exists $register_files "$kind $pipe"] || [llength [dict get $register_files "$kind $pipe"]] != 1} {
      utl::error FLW 922 "Pipe $pipe needs exactly one $kind register file."
    }
  }
}
if {[llength $encapsulation] != 1} {
  utl::error FLW 923 "The design needs exactly one encapsulation macro."
}

# ---------------------------------------------------------------- placement
# Macro pins are on M4 at the west edge. The lower left corner is moved
# inwards by up to one M4 pitch so that the pins of R0 and MX copies both
# fall on the M4 tracks.
set m4_pitch  [expr {round(0.048 * $dbu)}]
set m4_offset [expr {round(0.012 * $dbu)}]

proc place_on_track {inst x y orient inward} {
  upvar m4_pitch pitch m4_offset offset
  set master [$inst getMaster]
  set height [$master getHeight]
  set pin_y  {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    break
  }
  if {$orient eq "MX"} {
    set pin_y [expr {$height - $pin_y}]
  }
  set miss [expr {($y + $pin_y - $offset) % $pitch}]
  if {$miss != 0} {
    set y [expr {$inward > 0 ? $y + $pitch - $miss : $y - $miss}]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Ten columns in walk order west to east, each with its logic channel on
# its west side. The strip and channel widths come from the die sizing.
proc floorplan_value {name} {
  upvar block block dbu dbu
  set property [odb::dbDoubleProperty_find $block $name]
  if {$property eq "NULL"} {
    utl::error FLW 924 "The floorplan has no $name; the die sizing did not run."
  }
  return [expr {round([$property getValue] * $dbu)}]
}
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set channel      [floorplan_value floorplan_channel]
set west_strip   [floorplan_value floorplan_west_strip]
set east_strip   [floorplan_value floorplan_east_strip]
set column_width [[[dict get $column "0 1"] getMaster] getWidth]

for {set index 0} {$index < 10} {incr index} {
  set x [expr {$core_x0 + $west_strip + $index * ($channel + $column_width) + $channel}]
  set x [expr {$core_x0 + round(double($x - $core_x0) / $site_width) * $site_width}]
  set even [expr {$index % 2 == 0}]
  set north [dict get $column "0 $index"]
  set south [dict get $column "1 $index"]
  place_on_track $north $x [expr {$core_y1 - [[$north getMaster] getHeight]}] \
    [expr {$even ? "R0" : "MX"}] -1
  place_on_track $south $x $core_y0 [expr {$even ? "MX" : "R0"}] 1
}

# The east strip holds, from west to east, the pass ends, the register
# files in one column, retirement, the encapsulation macro midway up and
# the output registers in the last 12 um. Pipe 0's register files are at
# the north edge, pipe 1's mirrored at the south edge.
set encap       [lindex $encapsulation 0]
set rf_width    [[[dict get $register_files "res 0"] getMaster] getWidth]
set rf_height   [[[dict get $register_files "res 0"] getMaster] getHeight]
set encap_width [[$encap getMaster] getWidth]
set outputs     [expr {round(12.0 * $dbu)}]
set east_x0     [expr {$core_x1 - $east_strip}]
set free        [expr {$east_strip - $outputs - $encap_width - $rf_width}]
set rf_x        [expr {$east_x0 + round(0.65 * $free / $site_width) * $site_width}]
set gap         [expr {round(1.08 * $dbu)}]
place_on_track [dict get $register_files "res 0"] $rf_x [expr {$core_y1 - $rf_height}] R0 -1
place_on_track [dict get $register_files "ctx 0"] $rf_x [expr {$core_y1 - 2 * $rf_height - $gap}] R0 -1
place_on_track [dict get $register_files "res 1"] $rf_x $core_y0 MX 1
place_on_track [dict get $register_files "ctx 1"] $rf_x [expr {$core_y0 + $rf_height + $gap}] MX 1

set encap_x [expr {$core_x1 - $outputs - $encap_width}]
set encap_x [expr {$core_x0 + (($encap_x - $core_x0) / $site_width) * $site_width}]
set encap_y [expr {($core_y0 + $core_y1 - [[$encap getMaster] getHeight]) / 2}]
place_on_track $encap $encap_x $encap_y R0 1

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    utl::report [format "Macro %-40s %-2s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}
