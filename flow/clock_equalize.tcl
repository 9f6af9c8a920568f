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
# head that gains or loses one lands inside it. A cell ahead of a segment
# driver delayed its heads by 21 to 29 ps on the release 1.4 placement, so a
# segment whose heads are all early by more than margin takes one, and none
# of them ends later than the band. With 30 ps, 101 of 124 segments took
# none and their heads carried 2,231 cells of their own (runs/hold_2.rst).
set cell_step 23.0
set band      12.0
set margin    18.0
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
# Each memory input asks 50 ps of hold at every corner, and a memory clocked
# earlier needs fewer hold cells on its inputs. Leading a memory gives its
# read cycle what it takes from the decode cycle that drives its address, so
# it makes no time. Each memory is therefore clocked as early as these allow:
#   skew    no earlier than memory_skew before the latest register clock pin,
#           so that the skew over flops and memory clock pins stays in its
#           limit once extracted
#   input   no further ahead than leaves memory_reserve of setup slack on the
#           paths into its pins, at the slow corner
#   read    no later than memory_lead before the earliest register that
#           captures its read data
# The skew window is held by the latest register pins and the earliest
# memory, not by a bound on every memory. memory_skew is read on the derated
# late arrivals that the tree works with, and the routed-layout repair
# (eco.tcl) makes any memory later that still stands too early once
# extracted. Capture registers are found by a walk through the logic from the
# read-data pins.
set memory_lead    12.0
set memory_reserve 10.0
set memory_skew    50.0

# Delay cells bring a memory to within memory_fine_range below its window,
# and the sizing of its head (memory fine balance) covers the rest. A memory
# pin loads its head with 25 fF, and heads smaller than BUFx6f gave it a
# slower edge than the limit, so sizing reaches about 5 ps.
set memory_fine_range 5.0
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

# Worst setup slack at the slow corner into the pins of a memory head's macros
proc memory_input_slack {head} {
  set pins {}
  foreach load [[[clock_output $head] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    foreach iterm [[$load getInst] getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [sta::db_to_sta_pin $iterm]
      if {![get_property $pin is_clock]} {
        lappend pins $pin
      }
    }
  }
  set paths [find_timing_paths -to $pins -path_delay max -corner [lindex $::env(CORNERS) 0] -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Latest register clock pin, read on the heads within 20 ps of the latest
proc latest_register_sink {arrivals} {
  upvar capture_of capture_of
  set registers {}
  dict for {head arrival} $arrivals {
    if {![dict exists $capture_of $head]} {
      dict set registers $head $arrival
    }
  }
  set top [tcl::mathfunc::max {*}[dict values $registers]]
  set latest [list $top ""]
  dict for {head arrival} $registers {
    if {$arrival < $top - 20.0} continue
    foreach iterm [[[clock_output $head] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set late [pin_arrival $iterm]
      if {$late ne "" && $late > [lindex $latest 0]} {
        set latest [list $late [$head getName]]
      }
    }
  }
  return $latest
}

# Earliest and latest arrival that a memory head may take
proc memory_window {head arrivals floor} {
  upvar capture_of capture_of memory_lead memory_lead memory_reserve memory_reserve
  set arrival [dict get $arrivals $head]
  set lower $floor
  set slack [memory_input_slack $head]
  if {$slack ne ""} {
    set lower [expr {max($lower, $arrival - max(0.0, $slack - $memory_reserve))}]
  }
  set upper ""
  foreach capture [dict get $capture_of $head] {
    if {[dict exists $arrivals $capture]} {
      set late [expr {[dict get $arrivals $capture] - $memory_lead}]
      if {$upper eq "" || $late < $upper} {
        set upper $late
      }
    }
  }
  return [list $lower [expr {$upper eq "" ? 1e9 : $upper}] $slack]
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
  set latest [latest_register_sink $arrivals]
  set floor [expr {[lindex $latest 0] - $memory_skew}]
  set windows {}
  set earliest_memory ""
  dict for {head arrival} $arrivals {
    set deficit [expr {$target - $arrival}]
    set kind register
    if {[dict exists $capture_of $head]} {
      set window [memory_window $head $arrivals $floor]
      dict set windows $head $window
      set deficit [expr {[lindex $window 0] - $memory_fine_range - $arrival}]
      set kind memory
      if {$earliest_memory eq "" || $arrival < [lindex $earliest_memory 0]} {
        set earliest_memory [list $arrival [$head getName]]
      }
    }
    dict lappend deficits [dict get $segment_of $head] [list $head $deficit $kind]
  }
  utl::report [format "Clock equalize round %d: latest register pin %.1f ps under %s, memory floor %.1f ps, earliest memory %.1f ps at %s" \
    $round {*}$latest $floor {*}$earliest_memory]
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
      set early [expr {$kind eq "memory" ? 0.0 : $band}]
      set late  [expr {$kind eq "memory" ? -$cell_step : -$band}]
      set removed 0
      if {$deficit > $early} {
        add_delay [clock_input $head]
        dict set raised $head 1
        incr changed
      } elseif {$deficit < $late} {
        dict set raised $head 1
        set removed [remove_delay [clock_input $head]]
        incr changed $removed
      }
      if {$kind eq "memory" && !$removed && [dict get $arrivals $head] > [lindex [dict get $windows $head] 1]} {
        lappend raise $head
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

# ---------------------------------------------------------------- memory fine balance
# Memory heads are sized along memory_ladder, from the slowest to the
# fastest cell, until each stands within memory_fine_band above the lower
# end of its window. A step that leaves a head further off, takes it below
# its window or gives its pins a slower edge than the limit is taken back.
set memory_ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx8 BUFx6f BUFx10 BUFx12f}
set memory_fine_band 3.0

proc memory_distance {offset} {
  upvar memory_fine_band memory_fine_band
  return [expr {$offset < 0.0 ? -$offset : max(0.0, $offset - $memory_fine_band)}]
}

for {set round 1} {$round <= 8} {incr round} {
  estimate_parasitics -$::clock_parasitics
  set arrivals {}
  dict for {head segment} $segment_of {
    set arrival [head_arrival [[clock_output $head] getNet]]
    if {$arrival ne ""} {
      dict set arrivals $head $arrival
    }
  }
  set latest [latest_register_sink $arrivals]
  set floor [expr {[lindex $latest 0] - $memory_skew}]
  set moves {}
  set offsets {}
  dict for {head window} $capture_of {
    if {![dict exists $arrivals $head]} continue
    set lower [lindex [memory_window $head $arrivals $floor] 0]
    set offset [expr {[dict get $arrivals $head] - $lower}]
    lappend offsets $offset
    if {$offset < 0.0} {
      set step -1
    } elseif {$offset > $memory_fine_band} {
      set step 1
    } else {
      continue
    }
    regexp {^([^_]+)(_.*)$} [[$head getMaster] getName] -> cell suffix
    set index [lsearch $memory_ladder $cell]
    if {$index < 0} {
      set index [expr {[llength $memory_ladder] - 1}]
    }
    set index [expr {$index + $step}]
    if {$index < 0 || $index >= [llength $memory_ladder]} continue
    dict set moves $head [list $step $offset $lower [$head getMaster] [lindex $memory_ladder $index]$suffix]
  }
  set offsets [lsort -real $offsets]
  utl::report [format "Memory fine balance round %d: floor %.1f ps under %s, memories %.1f to %.1f ps above their windows, %d to size" \
    $round $floor [lindex $latest 1] [lindex $offsets 0] [lindex $offsets end] [dict size $moves]]
  if {[dict size $moves] == 0} break
  if {$routed} {
    global_route -start_incremental
  }
  dict for {head move} $moves {
    set held [$head isDoNotTouch]
    $head setDoNotTouch 0
    $head swapMaster [$db findMaster [lindex $move 4]]
    $head setDoNotTouch $held
  }
  detailed_placement
  estimate_parasitics -$::clock_parasitics
  set kept 0
  dict for {head move} $moves {
    lassign $move step offset lower master
    set net [[clock_output $head] getNet]
    set arrival [head_arrival $net]
    set worse [expr {$arrival eq "" || [memory_distance [expr {$arrival - $lower}]] >= [memory_distance $offset]}]
    if {$worse || ($offset >= 0.0 && $arrival < $lower) || [head_slew $net] > $slew_limit} {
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
  utl::report "Memory fine balance round $round: [dict size $moves] heads resized, $kept kept"
  if {$kept == 0} break
}
estimate_parasitics -$::clock_parasitics
