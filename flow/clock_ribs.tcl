# ============================================================================
# clock_ribs.tcl  Clock trunk, rib feed, ribs and branch heads
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

regsub {^TAPCELL} $::env(TAP_CELL_NAME) {} flavor
set hub_master     [$db findMaster BUFx24$flavor]
set feed_master    [$db findMaster BUFx24$flavor]
set rib_master     [$db findMaster BUFx24$flavor]
set segment_master [$db findMaster BUFx12$flavor]

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  utl::error FLW 960 "Port clk and its net are needed for the clock tree."
}
set clock_net [$clock_port getNet]

# ---------------------------------------------------------------- memory clock pins
# The memories' clock pins leave the net here and are joined to the
# register tree once it is built, so they get no tree of their own.
set ::clock_macro_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::clock_macro_pins $iterm
  }
}
foreach iterm $::clock_macro_pins {
  $iterm disconnect
}

set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
    lappend sinks $iterm
  }
}
if {[llength $sinks] == 0} {
  utl::error FLW 961 "The clock net [$clock_net getName] has no sinks."
}

# ---------------------------------------------------------------- columns and strip
# Macros that share a west edge form a column. Each column has its channel
# on its west side, and a rib runs up and down the middle of it. A column
# much closer than a channel to its west neighbour shares that neighbour's
# rib. One more rib serves the strip east of the last column. The central
# strip lies between the highest south macro and the lowest north macro.
set columns {}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend columns [$box xMin] [$box xMax]
  if {[$box yMax] < $core_middle} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } elseif {[$box yMin] > $core_middle} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set strip_y [expr {($south_top + $north_bottom) / 2}]

set channel [expr {round([[odb::dbDoubleProperty_find $block floorplan_channel] getValue] * $dbu)}]
set rib_x {}
set channels {}
set west_edge ""
foreach x [lsort -integer [dict keys $columns]] {
  if {$west_edge eq ""} {
    lappend rib_x [expr {$x - $channel / 2}]
    lappend channels [list [expr {$x - $channel}] $x]
  } elseif {$x - $west_edge >= 0.9 * $channel} {
    lappend rib_x [expr {($west_edge + $x) / 2}]
    lappend channels [list $west_edge $x]
  }
  set west_edge [tcl::mathfunc::max {*}[dict get $columns $x]]
}
lappend rib_x [expr {($west_edge + [$core xMax]) / 2}]

proc nearest_rib {x} {
  upvar rib_x rib_x
  set best [lindex $rib_x 0]
  foreach rib $rib_x {
    if {abs($x - $rib) < abs($x - $best)} {
      set best $rib
    }
  }
  return $best
}

# ---------------------------------------------------------------- cells
# Trunk, feed and rib cells go to the nearest row and site. Once legalized
# they are fixed, so that the tree builder and repair leave them in place.
proc place_cell {inst x y} {
  upvar block block
  set master [$inst getMaster]
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set distance [expr {abs([$box yMin] + [$box dy] / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row [lindex $best 1]
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {$x - [$master getWidth] / 2}]
  set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus PLACED
}

proc add_buffer {name master x y input} {
  upvar block block
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block "${name}_clock"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_cell $inst $x $y
  lappend ::clock_structure $inst
  return $output
}

# ---------------------------------------------------------------- feed
# Every path from the hub to a rib top has the same length. Ribs are halved
# until two or three remain, and each node of the feed stands on the strip
# where the lengths below it balance. The middle one of three ribs is
# driven from a point in its channel off the strip, as far from the node
# as its neighbours are.
proc feed_plan {ribs} {
  upvar strip_y strip_y
  set count [llength $ribs]
  if {$count == 1} {
    set x [lindex $ribs 0]
    return [list $x 0 [list [list rib $x $strip_y]]]
  }
  if {$count == 2} {
    lassign $ribs west east
    return [list [expr {($west + $east) / 2}] [expr {($east - $west) / 2}] \
      [list [list rib $west $strip_y] [list rib $east $strip_y]]]
  }
  if {$count == 3} {
    lassign $ribs west middle east
    set x [expr {($west + $east) / 2}]
    set length [expr {($east - $west) / 2}]
    set drop [expr {$length - abs($x - $middle)}]
    return [list $x $length [list [list rib $west $strip_y] \
      [list rib $middle [expr {$strip_y - $drop}]] [list rib $east $strip_y]]]
  }
  set half [expr {$count / 2}]
  set west [feed_plan [lrange $ribs 0 [expr {$half - 1}]]]
  set east [feed_plan [lrange $ribs $half end]]
  lassign $west west_x west_length
  lassign $east east_x east_length
  set x [expr {$west_x + ($east_x - $west_x + $east_length - $west_length) / 2}]
  if {$x < $west_x || $x > $east_x} {
    utl::warn FLW 963 "The feed branches below x [format %.2f [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}]] um differ in length."
    set x [expr {min(max($x, $west_x), $east_x)}]
  }
  return [list $x [expr {$west_length + $x - $west_x}] [list [list node {*}$west] [list node {*}$east]]]
}

proc feed_build {name children input} {
  upvar block block strip_y strip_y feed_master feed_master
  set index 0
  foreach child $children {
    if {[lindex $child 0] eq "rib"} {
      lassign $child kind rib y
      dict set ::clock_rib_tops $rib [list $input $rib $y]
    } else {
      lassign $child kind x length grandchildren
      set node [add_buffer ${name}_$index $feed_master $x $strip_y $input]
      feed_build ${name}_$index $grandchildren $node
    }
    incr index
  }
}

# The hub stands at the foot of the channel nearest the feed's root and
# drives the trunk up that channel to the root of the feed on the strip.
set ::clock_structure {}
set ::clock_rib_tops {}
lassign [feed_plan $rib_x] root_x feed_length children
set trunk_x ""
foreach range $channels {
  lassign $range x0 x1
  set x [expr {min(max($root_x, $x0 + $channel / 4), $x1 - $channel / 4)}]
  if {$trunk_x eq "" || abs($x - $root_x) < abs($trunk_x - $root_x)} {
    set trunk_x $x
  }
}
set hub_y [expr {[$core yMin] + $dbu}]
set trunk [add_buffer clock_hub $hub_master $trunk_x $hub_y $clock_net]
set root [add_buffer clock_feed $hub_master $trunk_x $strip_y $trunk]
feed_build clock_feed $children $root
utl::report [format "Clock feed: trunk at x %.2f from y %.2f to %.2f, %.2f um from the strip to every rib top (%.2f off)" \
  [expr {double($trunk_x) / $dbu}] [expr {double($hub_y) / $dbu}] [expr {double($strip_y) / $dbu}] \
  [expr {double($feed_length) / $dbu}] [expr {2.0 * abs($trunk_x - $root_x) / $dbu}]]

# ---------------------------------------------------------------- branch heads
# Every register goes to the nearest rib and to its north or south side.
# There the registers are gathered in clusters of at most 20 within 24 um
# of height, and each cluster hangs on a head of its own: a copy of its
# clock gate, with the same enable and test enable, or a buffer for
# registers without a gate. Every register is so two cells below its rib.
# A cluster of six registers or fewer joins the nearest cluster of the
# same gate within 40 um, which spares a copy of the gate. The original
# gate stays with its largest cluster.
set cluster_size   20
set cluster_height [expr {24 * $dbu}]
set straggler      6
set reach          [expr {40 * $dbu}]

proc side_of {rib y} {
  set top [lindex [dict get $::clock_rib_tops $rib] 2]
  return [expr {$y >= $top ? "north" : "south"}]
}

proc clusters {members} {
  upvar cluster_size size cluster_height height
  set result {}
  set cluster {}
  foreach member [lsort -integer -index 2 $members] {
    if {[llength $cluster] == $size || \
        ([llength $cluster] > 0 && [lindex $member 2] - [lindex $cluster 0 2] > $height)} {
      lappend result $cluster
      set cluster {}
    }
    lappend cluster $member
  }
  if {[llength $cluster] > 0} {
    lappend result $cluster
  }
  return $result
}

# Heads start at a drive that suits their cluster and are sized again once
# the tree is balanced.
proc gate_master {master size} {
  upvar db db
  set drive [expr {$size > 16 ? "ICGx5" : $size > 8 ? "ICGx4" : $size > 4 ? "ICGx3" : "ICGx2"}]
  regsub {^ICGx[0-9]+} [$master getName] $drive name
  set sized [$db findMaster $name]
  return [expr {$sized eq "NULL" ? $master : $sized}]
}

proc buffer_master {size} {
  upvar db db flavor flavor
  set drive [expr {$size > 16 ? "BUFx8" : $size > 8 ? "BUFx6f" : "BUFx4"}]
  return [$db findMaster $drive$flavor]
}

proc centre {cluster} {
  set sum_x 0
  set sum_y 0
  foreach member $cluster {
    incr sum_x [lindex $member 1]
    incr sum_y [lindex $member 2]
  }
  return [list [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]]
}

# Place a head at the centre of its cluster and move the cluster onto it.
proc add_head {rib head net cluster} {
  upvar heads heads
  foreach member $cluster {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centre $cluster] x y
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  dict lappend heads $rib [list $head $y]
  lappend ::clock_head_nets $net
}

set groups {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  set output [$inst findITerm GCLK]
  if {$output eq "NULL"} {
    lassign [$inst getLocation] x y
    set rib [nearest_rib $x]
    dict lappend groups [list "" $rib [side_of $rib $y]] [list $iterm $x $y]
    continue
  }
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getIoType] ne "INPUT"} continue
    lassign [[$load getInst] getLocation] x y
    set rib [nearest_rib $x]
    dict lappend groups [list $iterm $rib [side_of $rib $y]] [list $load $x $y]
  }
}

set heads {}
set copies {}
set ::clock_head_nets {}
set gate_copies 0
set free_heads 0
set gates {}
dict for {key members} $groups {
  lassign $key iterm rib side
  foreach cluster [clusters $members] {
    dict lappend gates $iterm [list $rib $cluster]
  }
}
dict for {iterm parts} $gates {
  set kept {}
  set stragglers {}
  foreach part $parts {
    if {[llength [lindex $part 1]] <= $straggler} {
      lappend stragglers $part
    } else {
      lappend kept $part
    }
  }
  foreach part $stragglers {
    lassign [centre [lindex $part 1]] x y
    set best ""
    set index 0
    foreach other $kept {
      lassign [centre [lindex $other 1]] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance <= $reach && [llength [lindex $other 1]] + [llength [lindex $part 1]] <= $cluster_size &&
          ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $index]
      }
      incr index
    }
    if {$best eq ""} {
      lappend kept $part
    } else {
      set index [lindex $best 1]
      lset kept $index 1 [concat [lindex $kept $index 1] [lindex $part 1]]
    }
  }
  dict set gates $iterm $kept
}
dict for {iterm parts} $gates {
  set parts [lsort -decreasing -command {apply {{a b} {
    expr {[llength [lindex $a 1]] - [llength [lindex $b 1]]}
  }}} $parts]
  if {$iterm eq ""} {
    foreach part $parts {
      lassign $part rib cluster
      set name clock_rib_[lsearch $rib_x $rib]_free_$free_heads
      set head [odb::dbInst_create $block [buffer_master [llength $cluster]] $name]
      set net [odb::dbNet_create $block "${name}_clock"]
      $net setSigType CLOCK
      [$head findITerm Y] connect $net
      add_head $rib $head $net $cluster
      incr free_heads
    }
    continue
  }
  set gate [$iterm getInst]
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  set copy 0
  foreach part $parts {
    lassign $part rib cluster
    set master [gate_master [$gate getMaster] [llength $cluster]]
    if {$copy == 0} {
      set head $gate
      set net $gated_net
      if {[$head getMaster] ne $master} {
        $head swapMaster $master
      }
    } else {
      set head [odb::dbInst_create $block $master "[$gate getName]_$copy"]
      set net [odb::dbNet_create $block "[$gated_net getName]_$copy"]
      $net setSigType CLOCK
      foreach pin [$gate getITerms] {
        set mterm [$pin getMTerm]
        if {$pin ne $iterm && [$mterm getIoType] eq "INPUT" && [$pin getNet] ne "NULL"} {
          [$head findITerm [$mterm getName]] connect [$pin getNet]
        }
      }
      [$head findITerm [[$output getMTerm] getName]] connect $net
      lappend copies $head
      incr gate_copies
    }
    add_head $rib $head $net $cluster
    incr copy
  }
}

# A copy takes its test enable from the nearest leaf of the scan enable
# tree rather than from the original gate's leaf, which may be far away.
set scan_leaves {}
foreach iterm $sinks {
  set pin [[$iterm getInst] findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
  set net [$pin getNet]
  if {[dict exists $scan_leaves $net]} continue
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      dict set scan_leaves $net [[$driver getInst] getLocation]
    }
  }
}
foreach copy $copies {
  set pin [$copy findITerm SE]
  if {$pin eq "NULL" || [dict size $scan_leaves] == 0} continue
  lassign [$copy getLocation] x y
  set best ""
  dict for {net location} $scan_leaves {
    lassign $location leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  $pin disconnect
  $pin connect [lindex $best 1]
}

# ---------------------------------------------------------------- ribs
# Each rib top drives a rib up and a rib down its channel. A rib carries
# segment drivers on its line, each at the middle of at most twelve heads,
# so that the long wire of the rib sees light loads and every head is near
# its driver.
set segment 12
set ::clock_rib_nets {}
set index -1
foreach rib $rib_x {
  incr index
  if {![dict exists $heads $rib]} continue
  lassign [dict get $::clock_rib_tops $rib] input x top
  set sides {}
  foreach head [dict get $heads $rib] {
    lassign $head inst y
    dict lappend sides [expr {$y >= $top ? "north" : "south"}] [list $inst $y]
  }
  set counts {}
  foreach side {north south} {
    if {![dict exists $sides $side]} {
      lappend counts 0 0
      continue
    }
    set members [lsort -integer -index 1 [dict get $sides $side]]
    set spine [add_buffer clock_rib_${index}_$side $rib_master $x $top $input]
    set parts [expr {int(ceil(double([llength $members]) / $segment))}]
    for {set part 0} {$part < $parts} {incr part} {
      set group [lrange $members [expr {$part * [llength $members] / $parts}] \
                                 [expr {($part + 1) * [llength $members] / $parts - 1}]]
      set middle [expr {([lindex $group 0 1] + [lindex $group end 1]) / 2}]
      set segment_net [add_buffer clock_rib_${index}_${side}_$part $segment_master $rib $middle $spine]
      lappend ::clock_rib_nets $segment_net
      foreach member $group {
        set inst [lindex $member 0]
        set clock_pin [$inst findITerm CLK]
        if {$clock_pin eq "NULL"} {
          set clock_pin [$inst findITerm A]
        }
        $clock_pin disconnect
        $clock_pin connect $segment_net
      }
    }
    lappend counts [llength $members] $parts
  }
  utl::report [format "Clock rib %2d at x %7.2f: %3d heads north on %d segments, %3d south on %d" $index \
    [expr {double($rib) / $dbu}] {*}$counts]
}

# The cells of the feed and the rib tops stand where the strip's wiring
# meets the channels, so other cells keep a few sites away from them.
set tops {}
foreach inst $::clock_structure {
  if {[regexp {^clock_(hub|feed|rib_\d+_(north|south))$} [$inst getName]]} {
    lappend tops [$inst getName]
  }
}
set_placement_padding -instances $tops -left 4 -right 4
detailed_placement
foreach inst $::clock_structure {
  $inst setPlacementStatus FIRM
}

if {[llength [$clock_net getITerms]] != 1} {
  utl::error FLW 962 "Clock net [$clock_net getName] should drive the hub alone."
}
utl::report [format "Clock structure: %d cells, %d rib segments, %d heads (%d gate copies, %d buffers), %d memory clock pins set aside" \
  [llength $::clock_structure] [llength $::clock_rib_nets] \
  [llength $::clock_head_nets] $gate_copies $free_heads [llength $::clock_macro_pins]]
