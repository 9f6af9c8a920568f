# ============================================================================
# spare_cells.tcl  Spare gate and flop groups for metal changes
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- group contents
# One group holds gates of the common kinds, two scan flops and the tie
# cell that holds every spare input low.
set group_cells {
  TIELOx1 INVx2 INVx2 BUFx4 NAND2x1 NAND2x1 NOR2x1 NOR2x1
  AOI22x1 OAI22x1 XOR2x1 SDFHx1 SDFHx1
}

set logic_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    incr logic_cells
  }
}

# ---------------------------------------------------------------- group sites
# A regular grid over the die, with 12 more groups beside the merges and 12
# at retirement, on either side of the register file column. About 1.5% of
# the cells are spares.
set groups    [expr {max(36, round(0.015 * $logic_cells / [llength $group_cells]))}]
set dense     24
set regular   [expr {$groups - $dense}]
# The first placement gets the grid and the groups at retirement. The
# groups beside the merges wait for the full global placement, because the
# merges settle near the request pins only then.
set stage [expr {[info exists spare_stage] ? $spare_stage : "grid"}]
set sites {}
if {$stage eq "grid"} {
  set grid_rows [expr {max(2, round(sqrt($regular / 2.0)))}]
  set grid_cols [expr {int(ceil(double($regular) / $grid_rows))}]

  set core_x0 [$core xMin]
  set core_y0 [$core yMin]
  set core_dx [$core dx]
  set core_dy [$core dy]
  for {set row 0} {$row < $grid_rows} {incr row} {
    for {set col 0} {$col < $grid_cols} {incr col} {
      lappend sites [list [expr {$core_x0 + ($col + 0.5) * $core_dx / $grid_cols}] \
                          [expr {$core_y0 + ($row + 0.5) * $core_dy / $grid_rows}]]
    }
  }

  set files_x ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
      set box [$inst getBBox]
      set files_x [list [$box xMin] [$box xMax]]
    }
  }
  if {$files_x eq ""} {
    utl::error FLW 932 "The register file macros must be placed before the spare cells."
  }

  set margin [expr {6 * $dbu}]
  foreach fraction {0.1 0.25 0.4 0.6 0.75 0.9} {
    foreach x [list [expr {[lindex $files_x 0] - $margin}] [expr {[lindex $files_x 1] + $margin}]] {
      lappend sites [list $x [expr {$core_y0 + $fraction * $core_dy}]]
    }
  }
  set group 0
} else {
  # Six groups ring each merge's slot choice, at the centre of the cells on
  # its head_first net and of its queue's head_valid and full registers as
  # the global placement put them, so that a change of the take condition is
  # wired within a few microns. The head_pop net is left out: it reaches the
  # queue count and the admission logic, and drew the groups 40 um east of
  # the queue head.
  set merge_cells {}
  foreach net [$block getNets] {
    if {[regexp {g_pipe\[(\d+)\]\.u_pipe\.u_merge\.head_first$} [string map {\\ ""} [$net getName]]]} {
      regexp {g_pipe\[(\d+)\]} [string map {\\ ""} [$net getName]] -> pipe
      foreach iterm [$net getITerms] {
        dict lappend merge_cells $pipe [$iterm getInst]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[regexp {g_pipe\[(\d+)\]\.u_pipe\.u_queue\.(head_valid|full)\$} [string map {\\ ""} [$inst getName]] -> pipe]} {
      dict lappend merge_cells $pipe $inst
    }
  }
  if {[dict size $merge_cells] != 2} {
    utl::error FLW 933 "The merges' head_first nets and queue registers were not found for both pipes."
  }
  set ring [expr {8 * $dbu}]
  dict for {pipe insts} $merge_cells {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set centre_x [expr {$sum_x / [llength $insts]}]
    set centre_y [expr {$sum_y / [llength $insts]}]
    foreach {dx dy} {-1 -1  1 -1  -1 0  1 0  -1 1  1 1} {
      lappend sites [list [expr {$centre_x + $dx * $ring}] [expr {$centre_y + $dy * $ring}]]
    }
  }
  set group 0
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      set group [expr {max($group, $number + 1)}]
    }
  }
}

# The groups beside the merges take over head_first in the first respin
# change, whose one cycle has room only for SLVT flops and gates.
regsub {^TAPCELL} $::env(TAP_CELL_NAME) {} flavor
if {$stage ne "grid"} {
  regsub {_[A-Z]+$} $flavor {_SL} flavor
}
set group_width 0
foreach cell $group_cells {
  set master [$db findMaster ${cell}${flavor}]
  if {$master eq "NULL"} {
    utl::error FLW 930 "Spare cell ${cell}${flavor} is not in the libraries."
  }
  dict set masters $cell $master
  incr group_width [$master getWidth]
}

# ---------------------------------------------------------------- free row spans
# Taps and earlier groups are the only fixed cells in the rows so far.
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
}

proc find_span {row_x0 row_y row_x1 site width target} {
  upvar occupied occupied
  set taken {}
  if {[dict exists $occupied $row_y]} {
    foreach span [dict get $occupied $row_y] {
      lassign $span x0 x1
      if {$x1 > $row_x0 && $x0 < $row_x1} { lappend taken $span }
    }
  }
  set taken [lsort -integer -index 0 $taken]
  lappend taken [list $row_x1 $row_x1]
  set best ""
  set start $row_x0
  foreach span $taken {
    lassign $span x0 x1
    if {$x0 - $start >= $width} {
      set x [expr {min(max($target - $width / 2, $start), $x0 - $width)}]
      set x [expr {$row_x0 + int(ceil(double($x - $row_x0) / $site)) * $site}]
      if {$x + $width <= $x0 && ($best eq "" || abs($x - $target) < abs($best - $target))} {
        set best $x
      }
    }
    set start [expr {max($start, $x1)}]
  }
  return $best
}

# ---------------------------------------------------------------- placement
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
foreach site $sites {
  lassign $site target_x target_y
  set candidates {}
  foreach entry $rows {
    lassign $entry row x0 y x1
    if {$x1 - $x0 < $group_width} continue
    set cost [expr {abs($y - $target_y) + max(0, $x0 - $target_x, $target_x - $x1)}]
    lappend candidates [list $cost $entry]
  }
  set x ""
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign [lindex $candidate 1] row x0 y x1 site_width
    set x [find_span $x0 $y $x1 $site_width $group_width $target_x]
    if {$x ne ""} break
  }
  if {$x eq ""} {
    utl::error FLW 931 "No room for spare group $group."
  }
  dict lappend occupied $y [list $x [expr {$x + $group_width}]]

  set tie_net ""
  set index 0
  foreach cell $group_cells {
    set master [dict get $masters $cell]
    set inst [odb::dbInst_create $block $master "spare_${group}_[string tolower $cell]_$index"]
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set x [expr {$x + [$master getWidth]}]
    incr index
    if {$cell eq "TIELOx1"} {
      set tie_net [odb::dbNet_create $block "spare_${group}_tie"]
      [$inst findITerm L] connect $tie_net
      $inst setDoNotTouch 1
      continue
    }
    # Spare flops stay free of dont_touch, so that the tree builder can
    # take their clock pins.
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
      switch [$mterm getName] {
        CLK     { $iterm connect $clock_net }
        SE      { $iterm connect $scan_enable }
        SI      { }
        default { $iterm connect $tie_net }
      }
    }
    if {![string match SDF* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  incr group
}
utl::report "Spare cells: $group groups of [llength $group_cells] cells for $logic_cells logic cells."
