# ============================================================================
# eco.tcl  Timing repair on the routed layout
# ============================================================================
# The routed layout is repaired in place: new and resized cells are placed
# beside the old ones, and only the nets whose pins changed or moved are
# routed again. The result takes the place of the filled layout, so the
# flow's final report and GDS follow from it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db    [ord::get_db]
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- parasitics
# Parasitics from ECO_SPEF_DIR where it holds a file for each corner, named
# after the corner, else the flow's extraction, which the timer sees only
# once it is read back.
set spef {}
foreach corner $::env(CORNERS) {
  if {[info exists ::env(ECO_SPEF_DIR)] && [file exists $::env(ECO_SPEF_DIR)/$corner.spef]} {
    dict set spef $corner $::env(ECO_SPEF_DIR)/$corner.spef
  }
}
if {[dict size $spef] != [llength $::env(CORNERS)]} {
  source [file join [file dirname [info script]] via_resistance.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/6_eco_input.spef
  foreach corner $::env(CORNERS) {
    dict set spef $corner $::env(RESULTS_DIR)/6_eco_input.spef
  }
}
dict for {corner file} $spef {
  read_spef -corner $corner $file
}

# ---------------------------------------------------------------- clock heads
# The tree balances the heads on global routes, and the extracted layout
# stands a few ps away from that. A head whose earliest pin now stands more
# than skew_final before the latest register clock pin is made weaker, one
# drive step at a time, while its pins keep the edge limit: memory heads
# along the memory ladder, register heads along their own kind of cell.
# Arrivals are read without the derates, as the clock limits count them,
# and the constraints read below set the derates again.
source [file join [file dirname [info script]] clock_common.tcl]
set skew_final 53.0
set memory_ladder {BUFx2 BUFx3 BUFx4 BUFx5 BUFx8 BUFx6f BUFx10 BUFx12f}
unset_timing_derate
set slow [lindex $::env(CORNERS) 0]

proc clock_early {iterm scene} {
  sta::redirect_string_begin
  sta::report_arrival [sta::db_to_sta_pin $iterm] -scene $scene
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):} $text -> early]} {
    return ""
  }
  return $early
}

proc earliest_pin {net scene} {
  set earliest ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set early [clock_early $iterm $scene]
      if {$early ne "" && ($earliest eq "" || $early < $earliest)} {
        set earliest $early
      }
    }
  }
  return $earliest
}

proc weaken_memory_head {head} {
  upvar memory_ladder memory_ladder db db
  regexp {^([^_]+)(_.*)$} [[$head getMaster] getName] -> cell suffix
  set index [lsearch $memory_ladder $cell]
  if {$index < 0} {
    set index [llength $memory_ladder]
  }
  if {$index == 0} {
    return 0
  }
  $head swapMaster [$db findMaster [lindex $memory_ladder [expr {$index - 1}]]$suffix]
  return 1
}

set latest ""
set heads {}
foreach pin [all_registers -clock clk -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  set late [pin_arrival $iterm]
  if {$late ne "" && ($latest eq "" || $late > [lindex $latest 0])} {
    set latest [list $late [get_full_name $pin]]
  }
  set driver [driver_of [$iterm getNet]]
  if {$driver ne ""} {
    dict set heads $driver 1
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^clock_memory_} [$inst getName]]} {
    dict set heads $inst 1
  }
}
set floor [expr {[lindex $latest 0] - $skew_final}]
set weakened {}
foreach head [dict keys $heads] {
  set net [[clock_output $head] getNet]
  while {1} {
    set earliest [earliest_pin $net $slow]
    if {$earliest eq "" || $earliest >= $floor} break
    set master [$head getMaster]
    set held [$head isDoNotTouch]
    $head setDoNotTouch 0
    if {[regexp {^clock_memory_} [$head getName]]} {
      set stepped [weaken_memory_head $head]
    } else {
      set stepped [resize $head -1]
    }
    if {$stepped && [head_slew $net] > $slew_limit} {
      $head swapMaster $master
      set stepped 0
    }
    $head setDoNotTouch $held
    if {!$stepped} break
    dict incr weakened [$head getName]
  }
}
utl::report [format "ECO clock heads: latest register pin %.1f ps at %s, floor %.1f ps, %d heads made weaker" \
  {*}$latest $floor [dict size $weakened]]

# ---------------------------------------------------------------- constraints
# The saved constraints count the port budgets from the reference register
# chosen at the clock tree. They are read again, so that the budgets count
# from the mean clock arrival on this extraction, as sign-off counts them,
# and the flow's hold margins are set again.
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
dict for {corner file} $spef {
  read_spef -corner $corner $file
}
source [file join [file dirname [info script]] hold_margins.tcl]
set_clock_uncertainty -hold 15 $hold_margin_pins
source [file join [file dirname [info script]] timing_summary.tcl]

# ---------------------------------------------------------------- repair
# Cells that stand now are locked, so only new and resized cells move.
set before {}
foreach inst [$block getInsts] {
  dict set before $inst [list [$inst getMaster] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental

source [file join [file dirname [info script]] hold_cells.tcl]
set ::env(SETUP_SLACK_MARGIN) $::env(ECO_SETUP_MARGIN)
repair_timing_helper
source [file join [file dirname [info script]] hold_trim.tcl]
trim_hold_chains
source [file join [file dirname [info script]] hold_branch.tcl]
buffer_short_branches

foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------- routing
# Every net on a cell that is new, resized or moved loses its wires.
set touched {}
foreach inst [$block getInsts] {
  if {[dict exists $before $inst] && [dict get $before $inst] eq [list [$inst getMaster] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched $net 1
    }
  }
}
foreach net $::hold_trim_nets {
  dict set touched $net 1
}
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::report "ECO: [dict size $touched] nets routed again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
