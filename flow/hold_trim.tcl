# ============================================================================
# hold_trim.tcl  Hold buffers taken back past the repair's margin
# ============================================================================
# The repair puts in a chain of delay cells where one would do: on the
# routed release 1.3 base, 574 of the 702 chains at memory inputs held two
# cells, and the ends of these chains kept a median of 33 ps of hold slack at
# the fast corner against the 4 ps margin (runs/hold_2.rst). Each chain is shortened from its far end
# while the slack behind it, less the delay of the cells taken, still keeps
# the margin at every corner. The delay of a cell is counted from the output
# of the stage before it, so the wire between the two is taken as well. The
# first cell of a chain stays, because it keeps the chain's wire off the
# driver's other loads, and a cell stays where the one before it is weaker.
set ::hold_trim_guard 1.0

proc hold_cell {inst} {
  return [expr {$inst ne "" && [regexp {^hold\d+$} [$inst getName]]}]
}

proc hold_cell_strength {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^BUFx(\d+)} $name -> drive]} {
    return $drive
  }
  return 0
}

proc hold_early_arrival {iterm scene} {
  sta::redirect_string_begin
  sta::report_arrival [sta::db_to_sta_pin $iterm] -scene $scene
  set text [sta::redirect_string_end]
  if {![regexp {r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
    return ""
  }
  return [list $rise $fall]
}

# Hold slack of the worst path through a pin at one corner
proc hold_path_slack {iterm corner} {
  set paths [find_timing_paths -through [sta::db_to_sta_pin $iterm] -path_delay min \
    -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc hold_driver_pin {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Chains are the hold cells that no other hold cell drives, followed while
# each cell drives exactly one load and that load is a hold cell.
proc trim_hold_chains {} {
  set block [ord::get_db_block]
  set margin [expr {$::env(HOLD_SLACK_MARGIN) + $::hold_trim_guard}]
  set corners $::env(CORNERS)
  set chains {}
  foreach inst [$block getInsts] {
    if {![hold_cell $inst]} continue
    set driver [hold_driver_pin [[$inst findITerm A] getNet]]
    if {$driver ne "" && [hold_cell [$driver getInst]]} continue
    set chain [list $inst]
    while {1} {
      set net [[[lindex $chain end] findITerm Y] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength [$net getBTerms]] == 0 && [llength $loads] == 1 && [hold_cell [[lindex $loads 0] getInst]]} {
        lappend chain [[lindex $loads 0] getInst]
      } else {
        break
      }
    }
    if {[llength $chain] >= 2} {
      lappend chains $chain
    }
  }

  # Cells to take are chosen on the timing as it stands, before any change.
  # A chain's paths run through no other chain's cells, so the choices do
  # not interact.
  set taken {}
  set shortened {}
  foreach chain $chains {
    set last [[lindex $chain end] findITerm Y]
    set budget {}
    foreach corner $corners {
      set slack [hold_path_slack $last $corner]
      if {$slack eq ""} {
        set budget {}
        break
      }
      dict set budget $corner [expr {$slack - $margin}]
    }
    if {[dict size $budget] == 0} continue
    for {set index [expr {[llength $chain] - 1}]} {$index >= 1} {incr index -1} {
      set cell [lindex $chain $index]
      set before [lindex $chain [expr {$index - 1}]]
      if {[hold_cell_strength $before] < [hold_cell_strength $cell]} break
      set fits 1
      set left {}
      foreach corner $corners {
        set output [hold_early_arrival [$cell findITerm Y] $corner]
        set input [hold_early_arrival [$before findITerm Y] $corner]
        if {$output eq "" || $input eq ""} {
          set fits 0
          break
        }
        set delay [expr {max([lindex $output 0] - [lindex $input 0], [lindex $output 1] - [lindex $input 1])}]
        set rest [expr {[dict get $budget $corner] - $delay}]
        if {$rest < 0} {
          set fits 0
          break
        }
        dict set left $corner $rest
      }
      if {!$fits} break
      set budget $left
      lappend taken $cell
      dict set shortened [lindex $chain 0] $before
    }
  }

  # Each cell taken hands its loads to the net that drove it.
  set ::hold_trim_nets {}
  foreach cell $taken {
    set input [[$cell findITerm A] getNet]
    set output [[$cell findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    odb::dbInst_destroy $cell
    foreach iterm $loads {
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm connect $input
      $load setDoNotTouch $held
    }
    odb::dbNet_destroy $output
  }
  dict for {first kept} $shortened {
    lappend ::hold_trim_nets [[$kept findITerm Y] getNet]
  }
  utl::report [format "Hold trim: %d of %d chains of two or more cells shortened, %d cells taken at %.0f ps of margin" \
    [dict size $shortened] [llength $chains] [llength $taken] $margin]
  return [llength $taken]
}
