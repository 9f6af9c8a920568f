# ============================================================================
# cell_report.tcl  Utilization, SLVT share and spare cells of a layout
# ============================================================================
set utilization_target 63.0
set utilization_band   4.0
set slvt_limit         32.0
# Spare cells are meant to be about 1.5% of the logic cells
set spare_share_range  {1.0 2.0}

proc give_up {detail} {
  puts "FAIL  cells: $detail"
  exit 1
}

# ---------------------------------------------------------------- inputs
foreach name {LAYOUT_DEF TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "setting $name is not given"
  }
}
set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)]
foreach file [concat $lefs [list $::env(LAYOUT_DEF)]] {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "$file cannot be read"
  }
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    give_up "$lef: $message"
  }
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} {
  give_up "$::env(LAYOUT_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  give_up "$::env(LAYOUT_DEF) holds no design"
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
  give_up "$::env(LAYOUT_DEF) has no rows, so no core area"
}

# ---------------------------------------------------------------- count
# Logic cells are those with a signal pin, so taps, fill and decaps are not
# counted in the SLVT share. Taps count towards utilization, fill does not.
set cell_area  0.0
set macro_area 0.0
set macros     0
set logic      0
set slvt       0
set spares     0
set groups     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
    continue
  }
  if {[$master isFiller]} continue
  set cell_area [expr {$cell_area + $area}]

  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} continue
  incr logic
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    incr spares
    dict set groups $group 1
  }
}
if {$logic == 0 || $macros == 0} {
  give_up "$::env(LAYOUT_DEF) holds $logic logic cells and $macros macros"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set slvt_share  [expr {100.0 * $slvt / $logic}]
set spare_share [expr {100.0 * $spares / $logic}]

# ---------------------------------------------------------------- verdict
set failures {}
if {$slvt_share > $slvt_limit} {
  lappend failures [format "SLVT %.1f%% of logic cells, over %.0f%%" $slvt_share $slvt_limit]
}
if {abs($utilization - $utilization_target) > $utilization_band} {
  lappend failures [format "utilization %.1f%%, not within %.0f%% of %.0f%%" \
    $utilization $utilization_band $utilization_target]
}
lassign $spare_share_range spare_low spare_high
if {$spare_share < $spare_low || $spare_share > $spare_high} {
  lappend failures [format "%d spare cells are %.2f%% of logic cells, not %.1f%% to %.1f%%" \
    $spares $spare_share $spare_low $spare_high]
}

set figures [format "utilization %.1f%% (%.0f +/- %.0f) of %.0f um2 core, cells and taps %.0f um2, %d macros %.0f um2; SLVT %d of %d logic cells, %.1f%% (%.0f); %d spare cells in %d groups, %.2f%% (%.1f to %.1f)" \
  $utilization $utilization_target $utilization_band $core_area $cell_area $macros $macro_area \
  $slvt $logic $slvt_share $slvt_limit $spares [dict size $groups] $spare_share $spare_low $spare_high]
if {[llength $failures] > 0} {
  puts "FAIL  cells: [join $failures {; }] ($figures)"
  exit 1
}
puts "PASS  cells: $figures"
exit 0
