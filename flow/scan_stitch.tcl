# ============================================================================
# scan_stitch.tcl  Sixteen scan chains stitched along the clock tree
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------- clock of each flop
# The clock pin is traced back through buffers, inverters and clock gates
# to its port.
proc clock_port {net} {
  upvar clock_of_net clock_of_net
  set start $net
  while {$net ne "NULL"} {
    if {[dict exists $clock_of_net $net]} {
      set port [dict get $clock_of_net $net]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      set port ""
      break
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} {
      set port ""
      break
    }
    set net [$next getNet]
  }
  if {$net eq "NULL"} { set port "" }
  dict set clock_of_net $start $port
  return $port
}

# ---------------------------------------------------------------- synchronizers
# The synchronizer wrapper names its stages meta and q. Where meta feeds q
# on one clock, q follows meta directly in the chain, so no chain ends on
# a first stage.
proc through_buffers {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend nets [$out getNet]
      }
    }
  }
  return $nets
}

set clock_of_net {}
set leaf_cache {}
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

set domain {}
set clock_of {}
foreach inst $flops {
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ni {clk pclk}} {
    utl::error FLW 940 "Flop [$inst getName] is clocked from '$port', not from clk or pclk."
  }
  dict lappend domain $port $inst
  dict set clock_of $inst $port
}

set stages {}
foreach inst $flops {
  if {[regexp {^(.*[./])(meta|q)(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName] -> prefix stage index]} {
    dict set stages "$prefix$index" $stage $inst
  }
}
set follower {}
set is_follower {}
dict for {key pair} $stages {
  if {![dict exists $pair meta] || ![dict exists $pair q]} continue
  set first  [dict get $pair meta]
  set second [dict get $pair q]
  if {[dict get $clock_of $first] ne [dict get $clock_of $second]} continue
  set qn [[$first findITerm QN] getNet]
  if {$qn eq "NULL" || [[$second findITerm D] getNet] ni [through_buffers $qn]} continue
  dict set follower $first $second
  dict set is_follower $second 1
}
utl::report "Scan stitch: [dict size $follower] synchronizer stages kept with the next stage."

# ---------------------------------------------------------------- order
# Chains follow the clock tree, so that each link joins flops with nearly
# the same clock arrival: rib by rib from west to east, up one rib and down
# the next, head by head along the rib, and flop by flop within a head.
# Flops of other clocks follow their own leaf buffers in the same way.
# Synchronizer stages are left out of the walk and put back behind the
# stage that feeds them.
proc leaf_of {inst} {
  upvar leaf_cache leaf_cache
  set net [[$inst findITerm CLK] getNet]
  set head ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set head [$iterm getInst] }
  }
  if {$head eq ""} {
    return [list 1000 0 0 ""]
  }
  if {[dict exists $leaf_cache $head]} {
    return [dict get $leaf_cache $head]
  }
  set rib 1000
  set driver $head
  for {set depth 0} {$depth < 12} {incr depth} {
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} break
    set next ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set next [$iterm getInst] }
    }
    if {$next eq ""} break
    if {[regexp {^clock_rib_(\d+)_(north|south)_\d+$} [$next getName] -> index]} {
      set rib $index
      break
    }
    set driver $next
  }
  lassign [$head getLocation] x y
  set key [list $rib $x $y [$head getName]]
  dict set leaf_cache $head $key
  return $key
}

proc walk_order {insts} {
  upvar follower follower is_follower is_follower leaf_cache leaf_cache
  set keyed {}
  foreach inst $insts {
    if {[dict exists $is_follower $inst]} continue
    lassign [leaf_of $inst] rib head_x head_y head
    lassign [$inst getLocation] x y
    set up [expr {$rib % 2 == 0 ? 1 : -1}]
    lappend keyed [list $rib [expr {$up * $head_y}] $head_x $head [expr {$up * $y}] $x $inst]
  }
  set keyed [lsort -integer -index 5 $keyed]
  set keyed [lsort -integer -index 4 $keyed]
  set keyed [lsort -index 3 $keyed]
  set keyed [lsort -integer -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set order {}
  foreach entry $keyed {
    set inst [lindex $entry end]
    lappend order $inst
    while {[dict exists $follower $inst]} {
      set inst [dict get $follower $inst]
      lappend order $inst
    }
  }
  return $order
}

# Cuts move forward past a synchronizer stage that feeds the next flop.
proc split_chains {order count} {
  upvar follower follower
  set chains {}
  set total [llength $order]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set end [expr {($chain + 1) * $total / $count}]
    while {$end < $total && $end > 0 && [dict exists $follower [lindex $order [expr {$end - 1}]]]} {
      incr end
    }
    lappend chains [lrange $order $start [expr {$end - 1}]]
    set start $end
  }
  return $chains
}

set core_order [walk_order [dict get $domain clk]]
set chains [split_chains $core_order 15]
if {[dict exists $domain pclk]} {
  lappend chains [walk_order [dict get $domain pclk]]
} else {
  lappend chains {}
}

# ---------------------------------------------------------------- stitch
# Chain c runs from scan_in[c] to scan_out[c].
regsub {^TAPCELL} $::env(TAP_CELL_NAME) {} flavor
set port_master [$db findMaster BUFx4$flavor]
set chain 0
foreach members $chains {
  if {[llength $members] == 0} {
    utl::error FLW 941 "Scan chain $chain has no flops."
  }
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 942 "Ports scan_in\[$chain\] and scan_out\[$chain\] are needed."
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  foreach inst $members {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # The tie cell that held scan_out low goes, with any port buffer that
  # placement put behind it, and the chain's end gets a port buffer of its
  # own.
  set old [$scan_out getNet]
  $scan_out disconnect
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [[lindex [$old getITerms] 0] getInst]
    set master [[$driver getMaster] getName]
    if {![regexp {^(TIELO|BUF)} $master]} break
    set input [expr {[string match TIELO* $master] ? "NULL" : [[$driver findITerm A] getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $input
  }
  set buffer [odb::dbInst_create $block $port_master "scan_out_buffer_$chain"]
  set port_net [odb::dbNet_create $block "scan_out_port_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set box [$scan_out getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::report "Scan stitch: chain $chain has [llength $members] flops."
  incr chain
}
