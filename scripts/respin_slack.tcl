# ============================================================================
# respin_slack.tcl  Setup slack of the paths the respin changes
# ============================================================================
foreach name {ODB LIBS SDC SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  respin_slack: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(SDC) $::env(SPEF) [split [string trim $::env(LIBS)]]] {
  if {![file readable $file]} {
    puts "FAIL  respin_slack: $file is missing"
    exit 1
  }
}

# ---------------------------------------------------------------- design
foreach library [split [string trim $::env(LIBS)]] {
  read_liberty $library
}
read_db $::env(ODB)
read_spef $::env(SPEF)

# Sign-off writes its effective SDC in ns, while the kit's Liberty is in ps.
# Such a file is read with ns units, and the units go back to ps after it.
set sdc_unit [expr {[info exists ::env(SDC_TIME_UNIT)] ? $::env(SDC_TIME_UNIT) : "ps"}]
if {$sdc_unit ni {ps ns}} {
  puts "FAIL  respin_slack: SDC_TIME_UNIT is '$sdc_unit', not ps or ns"
  exit 1
}
set_cmd_units -time $sdc_unit
set ::clock_tree_built 1
source $::env(SDC)
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- objects
# Names are matched without the layout's escapes, and each object is then
# taken by its exact name, since wildcards do not see through the escapes.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc one {command name} {
  set found [$command -quiet [escaped $name]]
  if {[llength $found] != 1} {
    puts "FAIL  respin_slack: [llength $found] matches for $name"
    exit 1
  }
  return $found
}

set register_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isSequential]} {
    set name [string map {\\ ""} [$inst getName]]
    regsub {\$.*$} $name {} register
    dict set register_names $name $register
  }
}

proc registers {pattern} {
  global register_names
  set found {}
  dict for {name register} $register_names {
    if {[string match $pattern $register]} {
      lappend found [one get_cells $name]
    }
  }
  if {[llength $found] == 0} {
    puts "FAIL  respin_slack: no register matches $pattern"
    exit 1
  }
  return $found
}

proc data_pins {pattern} {
  return [lmap cell [registers $pattern] {one get_pins "[get_full_name $cell]/D"}]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# In the respin the head_first net is driven by a spare AOI22, whose A1
# input is the limit flop's QN. The base drives it from an inverter.
proc limit_flop {net_name} {
  set block [ord::get_db_block]
  set gate [driver [$block findNet [escaped $net_name]]]
  if {$gate eq "" || ![string match spare_* [$gate getName]]} {
    return ""
  }
  set input [$gate findITerm A1]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    puts "FAIL  respin_slack: spare [$gate getName] drives $net_name without an A1 input"
    exit 1
  }
  set flop [driver [$input getNet]]
  if {$flop eq "" || ![[$flop getMaster] isSequential]} {
    puts "FAIL  respin_slack: A1 of [$gate getName] comes from no flop"
    exit 1
  }
  return [one get_cells [$flop getName]]
}

# ---------------------------------------------------------------- slack
proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return ""
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set rows {
  through  "Through head_first"
  limit    "From the limit flop through head_first"
  take     "Take from the queue's head_valid"
  pop      "head_pop into the queue count"
  status   "Retirement status"
  status2  "Retirement status bit 2, D pin"
}
set results {}
set failed 0
foreach pipe {0 1} {
  set prefix     "g_pipe\[$pipe\].u_pipe"
  # Paths through head_first are taken through its driver pin, since
  # -from together with -through a net crashes the timer.
  set head_first [get_pins -of_objects [one get_nets $prefix.u_merge.head_first] -filter "direction == output"]
  if {[llength $head_first] != 1} {
    puts "FAIL  respin_slack: $prefix.u_merge.head_first has [llength $head_first] drivers"
    exit 1
  }
  set head_pop   [one get_nets $prefix.u_merge.head_pop]
  set pattern    "g_pipe\\\[$pipe\\\].u_pipe"
  set head_valid [registers $pattern.u_queue.head_valid]
  set count      [registers "$pattern.u_queue.count\\\[*\\\]"]
  set status     [registers "$pattern.u_pass_end.end_status\\\[*\\\]"]
  set status2    [data_pins "$pattern.u_pass_end.end_status\\\[2\\\]"]
  set limit      [limit_flop $prefix.u_merge.head_first]

  dict set results through $pipe [worst -through $head_first]
  dict set results limit $pipe [expr {$limit eq "" ? "none" : [worst -from $limit -through $head_first]}]
  dict set results take $pipe [worst -from $head_valid -through $head_first]
  dict set results pop $pipe [worst -through $head_pop -to $count]
  dict set results status $pipe [worst -to $status]
  dict set results status2 $pipe [worst -to $status2]
}

# ---------------------------------------------------------------- report
puts "==== worst setup slack (ps)"
puts "layout      $::env(ODB)"
puts "parasitics  $::env(SPEF)"
puts "constraints $::env(SDC)"
puts [format "%-40s  %9s  %9s" Paths "Pipe 0" "Pipe 1"]
set details {}
foreach {key title} $rows {
  set cells {}
  foreach pipe {0 1} {
    set result [dict get $results $key $pipe]
    if {$result eq "none"} {
      lappend cells "none"
    } elseif {$result eq ""} {
      # The base ties end_status[2] low, so only that row may have no path.
      lappend cells "no path"
      if {$key ne "status2"} {
        set failed 1
      }
    } else {
      lassign $result slack start end
      lappend cells [format %+.1f $slack]
      lappend details [format "%-8s pipe %d  %s -> %s" $key $pipe $start $end]
    }
  }
  puts [format "%-40s  %9s  %9s" $title {*}$cells]
}
puts ""
puts [join $details \n]
if {$failed} {
  puts "FAIL  respin_slack: a path group has no constrained path"
  exit 1
}
