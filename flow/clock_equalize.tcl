# ============================================================================
# clock_equalize.tcl  Delay cells that bring the clock heads to one latency
# ============================================================================
# Every head is brought to within a band below a target, the latency that
# all but the latest few heads reach. In each round a rib segment whose
# heads are all early by more than a safe margin gets a delay cell ahead of
# its driver, any other head early by more than the band gets one ahead of
# itself, and a head late by more than the band loses one. Latencies are
# late arrivals at the first corner, the slow one, with the parasitics that
# ::clock_parasitics names: placement, or global_routing on routes that
# stand.
set block [ord::get_db_block]
set db    [ord::get_db]
regsub {^TAPCELL} $::env(TAP_CELL_NAME) {} flavor
set delay_master [$db findMaster BUFx2$flavor]
set band    20.0
set margin  30.0
source [file join [file dirname [info script]] clock_common.tcl]

# The clock cells are held against repair, so the hold is lifted while a
# pin of theirs is joined to a delay cell or taken off one.
proc add_delay {pin} {
  upvar block block delay_master delay_master
  set inst [$pin getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set name clock_delay_[incr ::clock_delays]
  set delay [odb::dbInst_create $block $delay_master $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$delay findITerm A] connect [$pin getNet]
  $pin disconnect
  $pin connect $net
  $inst setDoNotTouch $held
  [$delay findITerm Y] connect $net
  lassign [[$pin getInst] getLocation] x y
  $delay setLocation $x $y
  $delay setPlacementStatus PLACED
  $delay setDoNotTouch 1
}

proc remove_delay {pin} {
  set net [$pin getNet]
  set delay [driver_of $net]
  if {$delay eq "" || ![regexp {^clock_delay_} [$delay getName]] || [llength [$net getITerms]] != 2} {
    return 0
  }
  set input [[$delay findITerm A] getNet]
  set inst [$pin getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $pin disconnect
  $delay setDoNotTouch 0
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $net
  $pin connect $input
  $inst setDoNotTouch $held
  return 1
}

# ---------------------------------------------------------------- heads
# Heads are found below the segment drivers, through any delay cells.
set ::clock_delays 0
set segment_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_delay_(\d+)$} $name -> number]} {
    set ::clock_delays [expr {max($::clock_delays, $number)}]
  }
  if {![regexp {^clock_rib_\d+_(north|south)_\d+$} $name]} continue
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^clock_delay_} [$load getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } else {
        dict set segment_of $load $inst
      }
    }
  }
}

# ---------------------------------------------------------------- rounds
set routed [expr {$::clock_parasitics eq "global_routing"}]
set target ""
for {set round 1} {$round <= 10} {incr round} {
  estimate_parasitics -$::clock_parasitics
  set arrivals {}
  dict for {head segment} $segment_of {
    set arrival [head_arrival [[clock_output $head] getNet]]
    if {$arrival ne ""} {
      dict set arrivals $head $arrival
    }
  }
  set values [lsort -real [dict values $arrivals]]
  if {$target eq ""} {
    set target [lindex $values [expr {int(0.97 * ([llength $values] - 1))}]]
  }
  utl::report [format "Clock equalize round %d on %s: heads from %.1f to %.1f ps for %.1f, %d delay cells" \
    $round $::clock_parasitics [lindex $values 0] [lindex $values end] $target $::clock_delays]

  set deficits {}
  dict for {head arrival} $arrivals {
    dict lappend deficits [dict get $segment_of $head] [list $head [expr {$target - $arrival}]]
  }
  if {$routed} {
    global_route -start_incremental
  }
  set changed 0
  dict for {segment members} $deficits {
    set least [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    if {$least > $margin} {
      add_delay [$segment findITerm A]
      incr changed
      continue
    }
    foreach member $members {
      lassign $member head deficit
      if {$deficit > $band} {
        add_delay [clock_input $head]
        incr changed
      } elseif {$deficit < -$band} {
        incr changed [remove_delay [clock_input $head]]
      }
    }
  }
  detailed_placement
  if {$routed} {
    global_route -end_incremental
  }
  if {$changed == 0} break
}
estimate_parasitics -$::clock_parasitics
