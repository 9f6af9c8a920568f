# ============================================================================
# clock_balance.tcl  Memory clock pins and equal latency below the ribs
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

regsub {^TAPCELL} $::env(TAP_CELL_NAME) {} flavor
set memory_master [$db findMaster BUFx12f$flavor]

source [file join [file dirname [info script]] clock_common.tcl]

# ---------------------------------------------------------------- memory clock pins
# Each memory gets a head of its own, hung from the rib above the segment
# whose heads stand nearest its clock pins. A memory is then clocked one
# segment driver early, and the equalizing below brings it to its capture
# registers with delay cells.
set segment_heads {}
foreach net $::clock_rib_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend segment_heads $net [$iterm getInst]
    }
  }
}

set memories {}
foreach iterm $::clock_macro_pins {
  dict lappend memories [$iterm getInst] $iterm
}
dict for {memory pins} $memories {
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  dict for {net insts} $segment_heads {
    foreach inst $insts {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  set name clock_memory_[llength $::clock_head_nets]
  set head [odb::dbInst_create $block $memory_master $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  set segment [driver_of [lindex $best 1]]
  [$head findITerm A] connect [[$segment findITerm A] getNet]
  [$head findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $head setLocation [expr {$pin_x - [$memory_master getWidth] - $dbu}] $pin_y
  $head setPlacementStatus PLACED
  lappend ::clock_head_nets $net
}
detailed_placement

# ---------------------------------------------------------------- head sizes
# Heads are sized one step a round, with latencies as the equalizing below
# takes them. A head whose registers see an edge slower than the limit is
# made stronger, and is never made weaker again. Otherwise its own delay
# is brought within 8 ps of the median, since the clusters differ in load
# and spread, and a head is made weaker only while its edge stays well
# inside the limit.
set strengthened {}
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set delays {}
  set slews {}
  foreach net $::clock_head_nets {
    set head [driver_of $net]
    set output [head_arrival $net]
    set input [pin_arrival [clock_input $head]]
    if {$output ne "" && $input ne ""} {
      dict set delays $head [expr {$output - $input}]
      dict set slews $head [head_slew $net]
    }
  }
  set values [lsort -real [dict values $delays]]
  set median [lindex $values [expr {[llength $values] / 2}]]
  set resized 0
  set slowest ""
  dict for {head delay} $delays {
    set slew [dict get $slews $head]
    if {$slowest eq "" || $slew > [lindex $slowest 0]} {
      set slowest [list $slew [$head getName] [[$head getMaster] getName]]
    }
    if {$slew > $slew_limit} {
      incr resized [resize $head 1]
      dict set strengthened $head 1
    } elseif {$delay > $median + 8.0} {
      incr resized [resize $head 1]
    } elseif {$delay < $median - 8.0 && $slew < 0.75 * $slew_limit && ![dict exists $strengthened $head]} {
      incr resized [resize $head -1]
    }
  }
  utl::report [format "Clock balance sizing %d: head delays %.1f to %.1f ps around %.1f, %d resized, slowest edge %.1f ps at %s (%s)" \
    $round [lindex $values 0] [lindex $values end] $median $resized {*}$slowest]
  if {$resized == 0} break
}

set ::clock_parasitics placement
source [file join [file dirname [info script]] clock_equalize.tcl]

# ---------------------------------------------------------------- hold the structure
# Repair may size and move logic, but the clock cells and nets built here
# stay as they are.
foreach inst [$block getInsts] {
  if {[regexp {^clock_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $::clock_head_nets {
  [driver_of $net] setDoNotTouch 1
}
