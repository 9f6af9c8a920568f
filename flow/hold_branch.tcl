# ============================================================================
# hold_branch.tcl  Hold cell on the short input of a short path
# ============================================================================
# The repair puts its hold cells in front of the end point. Where the end
# point also closes a long path, as a memory address bit behind an adder
# whose carry input comes from the trie decode, a cell there breaks setup,
# so the repair leaves the hold miss. The cell goes instead in front of the
# first cell of the short path, on the input that the path enters by, when
# the worst setup path through that input keeps room for it at every
# corner.
set ::hold_branch_cell   BUFx2_ASAP7_75t_R
set ::hold_branch_room   60.0
set ::hold_branch_rounds 3

proc hold_branch_slack {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# A port buffer or a respin cell is held, and takes no cell in front of it.
proc hold_branch_held {pin} {
  set name [get_full_name [get_cells -of_objects $pin]]
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
  }
  if {$inst eq "NULL"} {
    utl::error FLW 940 "Hold branches: no instance $name in the database."
  }
  return [$inst isDoNotTouch]
}

proc buffer_short_branches {} {
  set margin [expr {$::env(HOLD_SLACK_MARGIN) + 1.0}]
  set corners $::env(CORNERS)
  set ::hold_branch_insts {}
  for {set round 0} {$round < $::hold_branch_rounds} {incr round} {
    set pins {}
    foreach corner $corners {
      foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $margin \
                      -group_path_count 100 -endpoint_path_count 1] {
        # the first load pin after the start point's output
        set points [get_property $path points]
        if {[llength $points] < 3} continue
        set pin [get_property [lindex $points 1] pin]
        if {[get_property $pin direction] ne "input"} continue
        if {[hold_branch_held $pin]} continue
        dict set pins [get_full_name $pin] $pin
      }
    }
    if {[dict size $pins] == 0} {
      utl::report "Hold branches: round $round, no short input left"
      break
    }

    set added 0
    dict for {name pin} $pins {
      set room 1
      foreach corner $corners {
        set slack [hold_branch_slack $pin max $corner]
        if {$slack eq "" || $slack < $::hold_branch_room} {
          set room 0
          break
        }
      }
      if {!$room} continue
      set inst [insert_buffer -buffer_cell $::hold_branch_cell -load_pins [list $pin] \
                  -buffer_name hold_branch -net_name hold_branch_net]
      lappend ::hold_branch_insts $inst
      incr added
    }
    utl::report "Hold branches: round $round, [dict size $pins] short inputs, $added cells"
    if {$added == 0} break
  }
}
