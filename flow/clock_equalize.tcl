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
# The band is just over half a delay cell's 23 ps at the slow corner, so a
# head that gains or loses one lands inside it.
set cell_step 23.0
set band      12.0
set margin    30.0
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
# Heads are found below the segment drivers, and memory heads below the
# rib drivers, through any delay cells.
set ::clock_delays 0
set segment_of {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clock_delay_(\d+)$} $name -> number]} {
    set ::clock_delays [expr {max($::clock_delays, $number)}]
  }
  if {![regexp {^clock_rib_\d+_(north|south)(_\d+)?$} $name]} continue
  set nets [list [[$inst findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^clock_delay_} [$load getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[regexp {^clock_memory_} [$load getName]] || [regexp {_\d+$} $name]} {
        dict set segment_of $load $inst
      }
    }
  }
}

# ---------------------------------------------------------------- memory heads
# A memory is clocked memory_lead to memory_lead + memory_band before the
# registers that capture its read data. Its inputs ask 50 ps of hold at
# every corner, and its clock-to-data time is the longest launch in the read
# cycle, while the paths into it have the decode cycle's margin. The lead is
# bounded by the 60 ps skew limit over flops and memory clock pins. Capture
# registers are found by a walk through the logic from the read-data pins.
set memory_band 20.0
set memory_lead 12.0

# No memory stands further than memory_skew before the latest register heads
# may. A memory late against its capture registers keeps its delay cell where
# taking it would break that, and its capture heads are not raised, since a
# raised head adds to the skew that the memories' lead needs. The skew over
# flops and memory clock pins on the extracted layout came out 5 to 9 ps
# above this figure in the trials (runs/recovery_1.rst), and 14 ps above 48
# once the repairs closed at 689 ps (62 ps, runs/grade_1.rst), so the bound
# keeps 4 ps more than the 60 ps limit needs.
set memory_skew 44.0
set capture_of {}
foreach head [dict keys $segment_of] {
  if {![regexp {^clock_memory_} [$head getName]]} continue
  set heads {}
  set seen {}
  set nets {}
  foreach pin [[[clock_output $head] getNet] getITerms] {
    if {![$pin isInputSignal]} continue
    foreach iterm [[$pin getInst] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $seen $load]} continue
      dict set seen $load 1
      set master [$load getMaster]
      if {[$master isBlock]} continue
      if {[$load findITerm GCLK] ne "NULL"} continue
      set clock [$load findITerm CLK]
      if {$clock ne "NULL"} {
        if {[$clock getNet] ne "NULL"} {
          set driver [driver_of [$clock getNet]]
          if {$driver ne "" && [dict exists $segment_of $driver]} {
            dict set heads $driver 1
          }
        }
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if {[dict size $heads] > 0} {
    dict set capture_of $head [dict keys $heads]
  }
}
utl::report "Clock equalize: [dict size $capture_of] memories timed against their capture registers."

proc memory_deficit {head arrivals} {
  upvar capture_of capture_of memory_lead memory_lead
  set earliest ""
  foreach capture [dict get $capture_of $head] {
    if {[dict exists $arrivals $capture]} {
      set arrival [dict get $arrivals $capture]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
    }
  }
  if {$earliest eq ""} {
    return ""
  }
  return [expr {$earliest - $memory_lead - [dict get $arrivals $head]}]
}

# ---------------------------------------------------------------- rounds
# On placement the target is the latency that all but the latest few heads
# reach. On routes the heads already stand in one band, and a target at its
# top would raise the whole band by a delay cell, so the median serves.
set routed [expr {$::clock_parasitics eq "global_routing"}]
set percentile [expr {$routed ? 0.5 : 0.97}]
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
    set target [lindex $values [expr {int($percentile * ([llength $values] - 1))}]]
  }
  utl::report [format "Clock equalize round %d on %s: heads from %.1f to %.1f ps for %.1f, %d delay cells" \
    $round $::clock_parasitics [lindex $values 0] [lindex $values end] $target $::clock_delays]

  set deficits {}
  set memory_late 0.0
  dict for {head arrival} $arrivals {
    set deficit [expr {$target - $arrival}]
    set kind register
    if {[dict exists $capture_of $head]} {
      set memory [memory_deficit $head $arrivals]
      if {$memory ne ""} {
        set deficit $memory
        set kind memory
        set memory_late [expr {max($memory_late, -$deficit - $memory_lead)}]
        if {$target + $band - $arrival > $memory_skew} {
          set deficit [expr {$memory_band + 1.0}]
        }
      }
    }
    dict lappend deficits [dict get $segment_of $head] [list $head $deficit $kind]
  }
  utl::report [format "Clock equalize round %d: latest memory %.1f ps after its earliest capture register" $round $memory_late]
  if {$routed} {
    global_route -start_incremental
  }
  set changed 0
  set raise {}
  set raised {}
  dict for {segment members} $deficits {
    set least [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]
    if {$least > $margin && [regexp {_\d+_(north|south)_\d+$} [$segment getName]]} {
      add_delay [$segment findITerm A]
      incr changed
      continue
    }
    foreach member $members {
      lassign $member head deficit kind
      set early [expr {$kind eq "memory" ? $memory_band : $band}]
      set late  [expr {$kind eq "memory" ? 0.0 : -$band}]
      if {$deficit > $early} {
        add_delay [clock_input $head]
        dict set raised $head 1
        incr changed
      } elseif {$deficit < $late} {
        dict set raised $head 1
        if {$kind eq "memory" && [dict get $arrivals $head] - $cell_step < $target + $band - $memory_skew} {
          continue
        }
        set removed [remove_delay [clock_input $head]]
        incr changed $removed
        if {$kind eq "memory" && !$removed} {
          lappend raise $head
        }
      }
    }
  }

  # A memory that is late with no delay cell left to take has its earliest
  # capture heads raised instead, where they are early against the target.
  foreach memory [lsort -unique $raise] {
    set limit [expr {[dict get $arrivals $memory] + $memory_lead}]
    foreach capture [dict get $capture_of $memory] {
      if {[dict exists $arrivals $capture] && [dict get $arrivals $capture] < $limit &&
          $target - [dict get $arrivals $capture] > 5.0 && ![dict exists $raised $capture]} {
        add_delay [clock_input $capture]
        dict set raised $capture 1
        incr changed
      }
    }
  }
  detailed_placement
  if {$routed} {
    global_route -end_incremental
  }
  if {$changed == 0} break
}

# ---------------------------------------------------------------- fine balance
# A delay cell moves a head by a whole step of about 23 ps. Register heads
# that stay more than fine_band from the target are sized one drive step
# toward it, and a step that does not bring the head closer is taken back.
set fine_band 4.0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -$::clock_parasitics
  set moves {}
  set spread {}
  dict for {head segment} $segment_of {
    if {[dict exists $capture_of $head]} continue
    set net [[clock_output $head] getNet]
    set arrival [head_arrival $net]
    if {$arrival eq ""} continue
    set offset [expr {$arrival - $target}]
    lappend spread $offset
    if {abs($offset) > $fine_band} {
      dict set moves $head [list $offset [$head getMaster]]
    }
  }
  set spread [lsort -real $spread]
  utl::report [format "Clock fine balance round %d: register heads %.1f to %.1f ps about the target, %d outside %.0f ps" \
    $round [lindex $spread 0] [lindex $spread end] [dict size $moves] $fine_band]
  if {[dict size $moves] == 0} break
  if {$routed} {
    global_route -start_incremental
  }
  set resized {}
  dict for {head move} $moves {
    set held [$head isDoNotTouch]
    $head setDoNotTouch 0
    if {[resize $head [expr {[lindex $move 0] > 0 ? 1 : -1}]]} {
      dict set resized $head $move
    }
    $head setDoNotTouch $held
  }
  detailed_placement
  estimate_parasitics -$::clock_parasitics
  set kept 0
  dict for {head move} $resized {
    lassign $move offset master
    set net [[clock_output $head] getNet]
    set arrival [head_arrival $net]
    if {$arrival eq "" || abs($arrival - $target) >= abs($offset) || [head_slew $net] > $slew_limit} {
      set held [$head isDoNotTouch]
      $head setDoNotTouch 0
      $head swapMaster $master
      $head setDoNotTouch $held
    } else {
      incr kept
    }
  }
  detailed_placement
  if {$routed} {
    global_route -end_incremental
  }
  utl::report "Clock fine balance round $round: [dict size $resized] heads resized, $kept kept"
  if {$kept == 0} break
}
estimate_parasitics -$::clock_parasitics
