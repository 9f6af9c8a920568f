# ============================================================================
# scan_enable_tree.tcl  Buffer tree for scan_en
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- sinks
# The port buffer drives the tree. Buffers and inverter pairs that
# placement repair put below it are taken out, and their loads become sinks
# of the new tree.
set source [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [$source getITerms] {
  if {[$iterm isInputSignal]} { lappend loads $iterm }
}
if {[llength $loads] == 1 && [regexp {^BUFx} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set source [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

set sinks {}
set buffers {}
set inner {}
set nets [list [list $source 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets end] net inverted
  set nets [lrange $nets 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm Y]
    if {[regexp {^(BUF|HB[0-9]|CKBUF|INV|CKINV)} $master] && ![$inst isDoNotTouch] && [$output getNet] ne "NULL"} {
      lappend buffers $inst
      lappend inner [$output getNet]
      lappend nets [list [$output getNet] [expr {$inverted ^ [regexp {INV} $master]}]]
    } elseif {$inverted} {
      utl::error FLW 950 "Scan enable reaches [$inst getName] inverted."
    } else {
      lappend sinks $iterm
    }
  }
}
foreach iterm $sinks {
  if {[$iterm getNet] ne $source} {
    $iterm disconnect
    $iterm connect $source
  }
}
foreach inst $buffers {
  odb::dbInst_destroy $inst
}
foreach net $inner {
  odb::dbNet_destroy $net
}
utl::report "Scan enable: [llength $sinks] sinks on [$source getName], [llength $buffers] buffers taken out."

# ---------------------------------------------------------------- tree
# Sinks are grouped in tiles of 10 um, split so that no buffer drives more
# than 32 of them, with a buffer at the centre of each group. The leaf
# buffers are grouped so in tiles of 40 um and these in tiles of 160 um.
# Repair may size and rebuffer the tree afterwards. Held dont_touch, it
# left the enables of the clock gates far short of the SDC's budget.
regsub {^TAPCELL} $::env(TAP_CELL_NAME) {} flavor
set leaf_master   [$db findMaster BUFx4$flavor]
set branch_master [$db findMaster BUFx8$flavor]
set trunk_master  [$db findMaster BUFx12$flavor]
set tile [expr {10 * $dbu}]

proc tree_level {loads size most master level} {
  upvar block block source source
  set tiles {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    dict lappend tiles "[expr {$x / $size}] [expr {$y / $size}]" [list $iterm $x $y]
  }
  set drivers {}
  set index 0
  dict for {key members} $tiles {
    set members [lsort -integer -index 1 $members]
    set parts [expr {int(ceil(double([llength $members]) / $most))}]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $members [expr {$part * [llength $members] / $parts}] \
                                 [expr {($part + 1) * [llength $members] / $parts - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set name "scan_enable_${level}_$index"
      set buffer [odb::dbInst_create $block $master "${name}_buffer"]
      set net [odb::dbNet_create $block "${name}_net"]
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      [$buffer findITerm A] connect $source
      lappend drivers [$buffer findITerm A]
      incr index
    }
  }
  return $drivers
}

set leaves   [tree_level $sinks $tile 32 $leaf_master leaf]
set branches [tree_level $leaves [expr {4 * $tile}] 16 $branch_master branch]
set trunks   [tree_level $branches [expr {16 * $tile}] 16 $trunk_master trunk]
utl::report "Scan enable: [llength $leaves] leaf, [llength $branches] branch and [llength $trunks] trunk buffers."
