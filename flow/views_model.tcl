# ============================================================================
# views_model.tcl  Port timing of the routed block or of its model
# ============================================================================

# Flat: the routed layout with the corner's parasitics. Model: a wrapper
# around one instance of the corner's timing model. Both read the
# constraints that the models were written from.
set corner  $::env(VIEWS_CORNER)
set side    $::env(VIEWS_SIDE)
set figures [open $::env(VIEWS_FIGURES) w]
puts $figures "side $side"
puts $figures "corner $corner"

# ---------------------------------------------------------------- design
if {$side eq "flat"} {
  set corner_libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
  foreach library [concat $::env($corner_libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
  }
  read_db $::env(VIEWS_RESULTS)/6_final.odb
  set spef $::env(VIEWS_DIR)/gelada_rru_$corner.spef
  read_spef $spef
} else {
  read_liberty $::env(VIEWS_MODEL)
  read_verilog $::env(VIEWS_WRAPPER)
  link_design gelada_rru_wrapper
}

# ---------------------------------------------------------------- constraints
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
if {$side eq "flat"} {
  read_spef $spef
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend ports $port
  }
}

# Port figures: arrival, required and slack at every port
proc write_ports {prefix} {
  foreach port $::ports {
    set name [get_full_name $port]
    foreach min_max {max min} {
      foreach edge {rise fall} {
        foreach figure {arrival required slack} {
          puts $::figures "$prefix$figure\_$min_max\_$edge $name [get_property $port $figure\_$min_max\_$edge]"
        }
      }
    }
  }
}

# Clock latency over the clock's sinks, as the latency report gives it
proc write_latency {clock options} {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -digits 3 {*}$options
  set report [sta::redirect_string_end]
  foreach edge {rise fall} {
    if {![regexp "$edge -> $edge\\n.*?\\n\\s*(\\S+)\\s+(\\S+) latency\\n" $report -> early late]} {
      error "no $edge latency of $clock in the latency report"
    }
    puts $::figures "latency_min_$edge $clock $early"
    puts $::figures "latency_max_$edge $clock $late"
  }
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e30}
}

# Arcs between two outputs of one cell, such as a full adder's carry to its
# sum. The model writer leaves them out, so a path through one is timed in
# the model by the cell's direct arcs alone.
proc output_arcs {} {
  set arcs {}
  foreach lib_cell [lsort -unique [lmap cell [get_cells -hierarchical *] {get_property $cell ref_name}]] {
    set pairs {}
    set library_cell [lindex [get_lib_cells -quiet */$lib_cell] 0]
    if {$library_cell eq ""} {
      continue
    }
    foreach arc_set [$library_cell timing_arc_sets] {
      set from [[$arc_set from] bus_name]
      set to   [[$arc_set to] bus_name]
      if {[get_property [lindex [get_lib_pins */$lib_cell/$from] 0] direction] eq "output"
          && [get_property [lindex [get_lib_pins */$lib_cell/$to] 0] direction] eq "output"} {
        lappend pairs [list $from $to]
      }
    }
    foreach pair [lsort -unique $pairs] {
      lappend arcs [list $lib_cell {*}$pair [get_cells -hierarchical * -filter "ref_name == $lib_cell"]]
    }
  }
  return $arcs
}

proc set_output_arcs {disable} {
  foreach arc $::output_arcs {
    lassign $arc lib_cell from to cells
    if {$disable} {
      set_disable_timing -from $from -to $to $cells
    } else {
      unset_disable_timing -from $from -to $to $cells
    }
  }
}

foreach port $ports {
  puts $figures "port [get_full_name $port] [get_property $port direction]"
}

# Setup of each input with every other data input at the side slew, the
# top of the model's slew index. The model writer times setup so, since a
# table of one pin cannot follow the slew of another, and hold with the
# other inputs at 0 ps. Where another input joins a gate of the worst
# path, its slow edge sets the slew after that gate.
proc write_side_slew {prefix} {
  set inputs [lmap port $::ports {
    if {[get_property $port direction] ne "input"} continue
    set port
  }]
  set_input_transition $::side_slew $inputs
  foreach port $inputs {
    set_input_transition 0 $port
    foreach edge {rise fall} {
      puts $::figures "side_slew_${prefix}required_max_$edge [get_full_name $port] [get_property $port required_max_$edge]"
    }
    set_input_transition $::side_slew $port
  }
  set_input_transition 0 $inputs
}

# ---------------------------------------------------------------- flat
# The models' setup and hold carry the derates, and their clock-to-output
# and clock tree paths do not. The block is timed with the derates as the
# constraints set them, then with the macros' derate alone, which shows any
# port figure that a macro delay enters, and then with none.
if {$side eq "flat"} {
  set side_slew $::env(VIEWS_SIDE_SLEW)
  if {![string is double -strict $side_slew] || $side_slew <= 0} {
    error "VIEWS_SIDE_SLEW is '$side_slew', not a slew"
  }
  puts $figures "side_slew $side_slew"
  write_ports derated_
  write_side_slew derated_

  # The figures as the model writer times them, without the arcs between
  # two outputs of one cell, with the derates and then without them
  set output_arcs [output_arcs]
  foreach arc $output_arcs {
    lassign $arc lib_cell from to cells
    puts $figures "output_arc $lib_cell/$from/$to [llength $cells]"
  }
  set_output_arcs 1
  write_ports output_arc_derated_
  write_side_slew output_arc_derated_
  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  write_ports output_arc_
  unset_timing_derate
  read_sdc $::env(VIEWS_SDC)
  read_spef $spef
  set_output_arcs 0

  # A bound that ignores clock latency ends at a register whose latency the
  # model's setup holds
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      set path_end [find_timing_paths -from $port -${edge}_from $port -path_delay max]
      if {$path_end ne "" && [$path_end is_path_delay] && [$path_end target_clk_path] ne "NULL"} {
        set latency [sta::time_sta_ui [[$path_end target_clk_path] arrival]]
        puts $figures "ignored_latency_max_$edge [get_full_name $port] $latency"
      }
    }
  }

  set_timing_derate -early 1.0
  set_timing_derate -late  1.0
  write_ports macro_
  unset_timing_derate
  write_ports ""
  foreach clock [all_clocks] {
    write_latency [get_name $clock] {}
  }
  close $figures
  exit
}

# ---------------------------------------------------------------- model
unset_timing_derate

# The port budgets count from the clock latency of a register inside the
# block, which the wrapper does not have. Each budget is set again at the
# time that the flat session found at the port, with the derates for the
# inputs and without them for the outputs.
set flat_file [open $::env(VIEWS_FLAT)]
while {[gets $flat_file line] >= 0} {
  lassign $line item name value
  set flat($item,$name) $value
}
close $flat_file

set budgets {}
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach min_max {max min} {
    foreach edge {rise fall} {
      if {![info exists flat(required_${min_max}_$edge,$name)]} {
        continue
      }
      if {$direction eq "input"} {
        set path_end [find_timing_paths -from $port -${edge}_from $port -path_delay $min_max]
        set own [get_property $port arrival_${min_max}_$edge]
        set wanted $flat(derated_arrival_${min_max}_$edge,$name)
      } else {
        set path_end [find_timing_paths -to $port -${edge}_to $port -path_delay $min_max]
        set own [get_property $port required_${min_max}_$edge]
        set wanted $flat(required_${min_max}_$edge,$name)
      }
      if {$path_end eq "" || ![finite $own] || ![finite $wanted]
          || abs($own - $wanted) < 1e-6} {
        continue
      }
      if {$direction eq "input"} {
        lappend budgets [list set_input_delay -clock [get_name [$path_end source_clk]] -$min_max -$edge $wanted $port]
      } elseif {[$path_end is_output_delay]} {
        set delay [sta::time_sta_ui [$path_end margin]]
        lappend budgets [list set_output_delay -clock [get_name [$path_end target_clk]] -$min_max -$edge \
                           [expr {$delay + $own - $wanted}] $port]
      }
    }
  }
}
foreach budget $budgets {
  {*}$budget
}

write_ports ""

# Setup and hold of each input as the wrapper applies them
foreach port $ports {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  foreach min_max {max min} {
    foreach edge {rise fall} {
      set path_end [find_timing_paths -from $port -${edge}_from $port -path_delay $min_max]
      if {$path_end ne "" && ([$path_end is_check] || [$path_end is_path_delay])} {
        puts $figures "margin_${min_max}_$edge [get_full_name $port] [sta::time_sta_ui [$path_end margin]]"
      }
    }
  }
}

foreach clock [all_clocks] {
  write_latency [get_name $clock] -include_internal_latency
}
close $figures
