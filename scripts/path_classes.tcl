# ============================================================================
# path_classes.tcl  Worst setup slack by path class
# ============================================================================
foreach name {ODB LIBS SDC SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  path_classes: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(ODB) $::env(SDC) $::env(SPEF) [split [string trim $::env(LIBS)]]] {
  if {![file readable $file]} {
    puts "FAIL  path_classes: $file is missing"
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
set sdc_unit [expr {[info exists ::env(SDC_TIME_UNIT)] ? $::env(SDC_TIME_UNIT) : "ps"}]
if {$sdc_unit ni {ps ns}} {
  puts "FAIL  path_classes: SDC_TIME_UNIT is '$sdc_unit', not ps or ns"
  exit 1
}
set_cmd_units -time $sdc_unit
set ::clock_tree_built 1
source $::env(SDC)
set_cmd_units -time ps
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- objects
# Registers and macros are taken by their names without the layout's
# escapes, since wildcards do not see through them.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

set registers {}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $name
  } elseif {[[$inst getMaster] isSequential]} {
    lappend registers $name
  }
}

proc cells_matching {names pattern} {
  set found {}
  foreach name $names {
    if {[regexp $pattern $name]} {
      lappend found [get_cells [escaped $name]]
    }
  }
  return $found
}

proc macro_inputs {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} continue
      lappend pins $pin
    }
  }
  return $pins
}

proc data_inputs {cells} {
  set pins {}
  foreach cell $cells {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
      if {[regexp {/(D|ENA)$} [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# ---------------------------------------------------------------- classes
set trie_macros [cells_matching $macros {u_(root|level_\d|target)\.u_mem\.u_macro$}]
set stage_regs  [cells_matching $registers {u_pipe\.u_(root|level_\d|target)\.}]
set merge_regs  [cells_matching $registers {u_pipe\.u_(merge|queue)\.}]
set other_macros [cells_matching $macros {u_(ctx|res)_mem\.u_macro$}]
set head_first {}
foreach pipe {0 1} {
  lappend head_first {*}[get_pins -of_objects [get_nets [escaped "g_pipe\[$pipe\].u_pipe.u_merge.head_first"]] \
    -filter "direction == output"]
}

set classes [list \
  "Trie read cycle (macro to stage register)"       [list -from $trie_macros -to [data_inputs $stage_regs]] \
  "Trie decode cycle (into a trie macro)"           [list -to [macro_inputs $trie_macros]] \
  "Context and result memories (into the macro)"    [list -to [macro_inputs $other_macros]] \
  "Context and result memories (read data)"         [list -from $other_macros] \
  "Merge and recirculation queue"                   [list -to [data_inputs $merge_regs]] \
  "Through head_first"                              [list -through $head_first] \
  "Request inputs"                                  [list -from [get_ports {s_req_tvalid s_req_tdata[*]}]] \
  "Request ready output"                            [list -to [get_ports s_req_tready]] \
  "Result outputs"                                  [list -to [get_ports {m_res_tvalid m_res_tdata[*]}]] \
  "Result ready input"                              [list -from [get_ports m_res_tready]] \
  "Exception outputs"                               [list -to [get_ports {m_exc_tvalid m_exc_tdata[*]}]] \
  "Exception ready input"                           [list -from [get_ports m_exc_tready]] \
  "APB inputs"                                      [list -from [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*]}]] \
  "APB outputs"                                     [list -to [get_ports {prdata[*] pready pslverr}]] \
  "Reset inputs"                                    [list -from [get_ports {rst_n presetn}]] \
  "Crossing pclk to clk"                            [list -from [get_clocks pclk] -to [get_clocks clk]] \
  "Crossing clk to pclk"                            [list -from [get_clocks clk] -to [get_clocks pclk]] \
  "All paths"                                       {} \
]

puts "==== worst setup slack by class (ps)"
puts "layout      $::env(ODB)"
puts "parasitics  $::env(SPEF)"
puts "constraints $::env(SDC)"
puts [format "%-48s %9s  %s" Class Slack "Worst path"]
set failed 0
foreach {title arguments} $classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$arguments]
  if {[llength $paths] == 0} {
    puts [format "%-48s %9s" $title "no path"]
    set failed 1
    continue
  }
  set path [lindex $paths 0]
  puts [format "%-48s %+9.1f  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
if {$failed} {
  puts "FAIL  path_classes: a class has no constrained path"
  exit 1
}

# ---------------------------------------------------------------- one path
# PATH_FROM and PATH_TO may name a register and a pin whose path is then
# reported cell by cell, to set one layout against another.
if {[info exists ::env(PATH_FROM)] && [info exists ::env(PATH_TO)]} {
  set from [get_cells -quiet [escaped $::env(PATH_FROM)]]
  set to [get_pins -quiet -of_objects [get_cells -quiet [escaped [file dirname $::env(PATH_TO)]]] \
    -filter "name == [file tail $::env(PATH_TO)]"]
  if {[llength $from] != 1 || [llength $to] != 1} {
    puts "FAIL  path_classes: $::env(PATH_FROM) or $::env(PATH_TO) not found"
    exit 1
  }
  report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
