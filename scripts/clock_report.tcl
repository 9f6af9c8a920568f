# ============================================================================
# clock_report.tcl  Core clock insertion delay and skew at every corner
# ============================================================================
set insertion_limit 380.0
set skew_limit      60.0
set clock_name      clk

proc give_up {detail} {
  puts "FAIL  clock: $detail"
  exit 1
}

# ---------------------------------------------------------------- inputs
foreach name {LAYOUT_DEF CLOCK_SDC TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS
              WC_NLDM_LIB_FILES BC_NLDM_LIB_FILES TC_NLDM_LIB_FILES} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "setting $name is not given"
  }
}
set corners {
  SS WC_NLDM_LIB_FILES
  FF BC_NLDM_LIB_FILES
  TT TC_NLDM_LIB_FILES
}
set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)]
set files [concat $lefs $::env(ADDITIONAL_LIBS) [list $::env(LAYOUT_DEF) $::env(CLOCK_SDC)]]
dict for {corner libs} $corners {
  set files [concat $files $::env($libs)]
}
set spef ""
if {[info exists ::env(LAYOUT_SPEF)] && [string trim $::env(LAYOUT_SPEF)] ne ""} {
  set spef $::env(LAYOUT_SPEF)
  lappend files $spef
} elseif {![info exists ::env(SET_RC_TCL)] || ![file readable $::env(SET_RC_TCL)]} {
  give_up "neither LAYOUT_SPEF nor SET_RC_TCL is given"
}
foreach file $files {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "$file cannot be read"
  }
}

# ---------------------------------------------------------------- design
define_corners {*}[dict keys $corners]
dict for {corner libs} $corners {
  foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
    if {[catch {read_liberty -corner $corner $lib} message]} {
      give_up "$lib: $message"
    }
  }
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    give_up "$lef: $message"
  }
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} {
  give_up "$::env(LAYOUT_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  give_up "$::env(LAYOUT_DEF) holds no design"
}

set ::clock_tree_built 1
if {[catch {read_sdc $::env(CLOCK_SDC)} message]} {
  give_up "$::env(CLOCK_SDC): $message"
}
if {[llength [get_clocks -quiet $clock_name]] != 1} {
  give_up "$::env(CLOCK_SDC) defines no clock $clock_name"
}
set_propagated_clock [all_clocks]
# The limits bound the tree itself, so the constraints' derates are taken off.
unset_timing_derate
set_cmd_units -time ps

if {$spef ne ""} {
  foreach corner [dict keys $corners] {
    if {[catch {read_spef -corner $corner $spef} message]} {
      give_up "$spef: $message"
    }
  }
  set parasitics "extracted ([file tail $spef])"
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# ---------------------------------------------------------------- sinks
# A register file has a second clock pin that is no register clock to the
# timer, so every clock pin of a macro is taken.
set flop_pins   {}
set macro_cells {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {$master ne "NULL" && [$master isBlock]} {
    dict set macro_cells [get_full_name $cell] $cell
  } else {
    lappend flop_pins $pin
  }
}
set macro_pins {}
dict for {name cell} $macro_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      lappend macro_pins $pin
    }
  }
}
if {[llength $flop_pins] == 0 || [llength $macro_pins] == 0} {
  give_up "[llength $flop_pins] flop and [llength $macro_pins] macro clock pins on $clock_name"
}
set sinks [concat $flop_pins $macro_pins]

# A tree leaves no register on the port's own net.
set port [$block findBTerm $clock_name]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  give_up "port $clock_name has no net"
}
set port_net [get_nets [[$port getNet] getName]]
set direct 0
set port_loads 0
foreach pin [get_pins -quiet -of_objects $port_net -filter "direction == input"] {
  incr port_loads
  if {[get_property $pin is_register_clock]} {
    incr direct
  }
}
set tree_built [expr {$direct == 0}]

# ---------------------------------------------------------------- arrivals
# The rising arrival of every sink is read at each corner. Skew runs from
# the earliest early arrival to the latest late one, as in the timer's own
# latency report.
set failures {}
set figures  {}
set worst_insertion 0.0
set worst_skew      0.0
foreach corner [dict keys $corners] {
  set latest   ""
  set earliest ""
  foreach pin $sinks {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 2 $pin
    set text [sta::redirect_string_end]
    if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      give_up "no rising arrival of $clock_name at [get_full_name $pin] at $corner: [string trim $text]"
    }
    if {$latest eq "" || $late > [lindex $latest 0]} {
      set latest [list $late [get_full_name $pin]]
    }
    if {$earliest eq "" || $early < [lindex $earliest 0]} {
      set earliest [list $early [get_full_name $pin]]
    }
  }
  set insertion [lindex $latest 0]
  set skew [expr {$insertion - [lindex $earliest 0]}]
  puts [format "clock  %s: insertion %.1f to %.1f ps, skew %.1f ps, latest %s, earliest %s" \
    $corner [lindex $earliest 0] $insertion $skew [lindex $latest 1] [lindex $earliest 1]]
  lappend figures [format "%s %.0f/%.0f" $corner $insertion $skew]
  set worst_insertion [expr {max($worst_insertion, $insertion)}]
  set worst_skew [expr {max($worst_skew, $skew)}]
  if {$insertion > $insertion_limit} {
    lappend failures [format "insertion %.0f ps at %s" $insertion $corner]
  }
  if {$skew > $skew_limit} {
    lappend failures [format "skew %.0f ps at %s" $skew $corner]
  }
}

# ---------------------------------------------------------------- verdict
set scope [format "%d flop and %d macro clock pins, parasitics %s" \
  [llength $flop_pins] [llength $macro_pins] $parasitics]
if {!$tree_built} {
  set failures [linsert $failures 0 "no tree on $clock_name, $direct of $port_loads loads of the port's net are register clock pins"]
}
if {[llength $failures] > 0} {
  puts "FAIL  clock: [join $failures {, }] (insertion/skew ps [join $figures {, }]; limits $insertion_limit/$skew_limit; $scope)"
  exit 1
}
puts [format "PASS  clock: insertion at most %.0f ps (%.0f) and skew at most %.0f ps (%.0f), per corner %s; %s" \
  $worst_insertion $insertion_limit $worst_skew $skew_limit [join $figures {, }] $scope]
exit 0
