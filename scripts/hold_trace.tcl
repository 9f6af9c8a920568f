# ============================================================================
# hold_trace.tcl  Hold buffers traced to their memories and clock heads
# ============================================================================
# Run in the layout flow on a routed stage with its extracted parasitics.
# Writes three tables to TRACE_DIR: one row per memory, one row per chain
# of hold buffers, and the earliest and latest clock sinks at SS.
source $::env(SCRIPTS_DIR)/load.tcl
foreach name {TRACE_ODB TRACE_SDC TRACE_SPEF TRACE_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  hold trace: $name is not set"
    exit 1
  }
}
if {$::env(TRACE_SPEF) ne "global_routing" && ![file readable $::env(TRACE_SPEF)]} {
  puts "FAIL  hold trace: $::env(TRACE_SPEF) cannot be read"
  exit 1
}
load_design $::env(TRACE_ODB) $::env(TRACE_SDC)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
if {$::env(TRACE_SPEF) eq "global_routing"} {
  estimate_parasitics -global_routing
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(TRACE_SPEF)
  }
}
set_cmd_units -time ps
file mkdir $::env(TRACE_DIR)
source [file join [file dirname [info script]] .. flow clock_common.tcl]

proc arrival {pin scene which} {
  sta::redirect_string_begin
  sta::report_arrival $pin -scene $scene
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  return [expr {$which eq "early" ? $early : $late}]
}

proc clock_pin {inst} {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [regexp -nocase {clk} [[$iterm getMTerm] getName]]} {
        return $iterm
      }
    }
    return ""
  }
  return $pin
}

proc is_hold {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

# The clock head (register or memory head) above a clock pin
proc head_of {inst} {
  set pin [clock_pin $inst]
  if {$pin eq "" || [$pin getNet] eq "NULL"} {
    return ""
  }
  set driver [driver_of [$pin getNet]]
  return [expr {$driver eq "" ? "" : [$driver getName]}]
}

proc head_kind {name} {
  if {[regexp {^clock_memory_} $name]} { return memory }
  if {[regexp {^clock_} $name]} { return buffer }
  if {[regexp {_clone|_copy|_\d+$} $name]} { return gate }
  return gate
}

# ---------------------------------------------------------------- chains
# A chain starts at a hold buffer driven by something else and follows the
# buffers through their fanout. Its ends are the non-buffer loads.
set chains {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set source [driver_of [[$inst findITerm A] getNet]]
  if {$source ne "" && [is_hold $source]} continue
  set buffers {}
  set ends {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend buffers $buffer
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend ends $iterm
      }
    }
    if {[llength [[[$buffer findITerm Y] getNet] getBTerms]] > 0} {
      lappend ends port
    }
  }
  lappend chains [list $inst $source $buffers $ends]
}

# Flop launching the chain, through buffers and inverters
proc launch_of {source} {
  set stage $source
  set hops 0
  while {$stage ne "" && [clock_pin $stage] eq "" && $hops < 4} {
    if {![regexp {^(BUF|INV|HB)} [[$stage getMaster] getName]]} {
      return [list "" $hops]
    }
    set net [[$stage findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return [list port:[[lindex [$net getBTerms] 0] getName] $hops]
    }
    set stage [driver_of $net]
    incr hops
  }
  if {$stage eq "" || [clock_pin $stage] eq ""} {
    return [list "" $hops]
  }
  return [list $stage $hops]
}

# Each chain's worst hold path at the fast corner, read from the timer's
# report: launch and capture clock arrival, reconvergence credit, the
# endpoint's hold time, the data path's cells and the slack.
proc path_figures {pin} {
  sta::redirect_string_begin
  report_checks -path_delay min -through $pin -corner fast -digits 2
  set text [sta::redirect_string_end]
  set figures [dict create start "" end "" launch "" capture "" credit 0.0 hold "" slack "" cells 0 uncertainty 0.0]
  regexp {Startpoint: (\S+)} $text -> start
  regexp {Endpoint: (\S+)} $text -> end
  dict set figures start $start
  dict set figures end $end
  set clocks [regexp -all -inline {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text]
  if {[llength $clocks] >= 4} {
    dict set figures launch [lindex $clocks 1]
    dict set figures capture [lindex $clocks 3]
  }
  if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $text -> credit]} {
    dict set figures credit $credit
  }
  if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock uncertainty} $text -> uncertainty]} {
    dict set figures uncertainty $uncertainty
  }
  if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+library hold time} $text -> hold]} {
    dict set figures hold $hold
  }
  if {[regexp {([-0-9.]+)\s+slack} $text -> slack]} {
    dict set figures slack $slack
  }
  dict set figures cells [regexp -all {\s[\^v] \S+/(Y|QN|Q|SN|CON)\s} $text]
  return $figures
}

set out [open $::env(TRACE_DIR)/chains.tsv w]
puts $out [join {chain buffers chain_delay_ff end_kind end_pin memory_ends launch launch_cell hops launch_head capture_head path_start path_end launch_clock_ff capture_clock_ff credit_ff uncertainty_ff hold_ff path_cells slack_ff slack_without_ff} "\t"]
set memory_buffers {}
foreach chain $chains {
  lassign $chain first source buffers ends
  set last [lindex $buffers end]
  set memory_ends 0
  foreach end $ends {
    if {$end ne "port" && [[[$end getInst] getMaster] isBlock]} {
      incr memory_ends
    }
  }
  set figures [path_figures [sta::db_to_sta_pin [$last findITerm Y]]]
  set a [arrival [sta::db_to_sta_pin [$first findITerm A]] fast early]
  set b [arrival [sta::db_to_sta_pin [$last findITerm Y]] fast early]
  set delay [expr {$a ne "" && $b ne "" ? $b - $a : ""}]
  set end_name [dict get $figures end]
  set end_kind logic
  set end_inst ""
  if {$end_name ne ""} {
    regsub {/[^/]+$} $end_name {} inst_name
    set end_inst [$block findInst $inst_name]
    if {$end_inst ne "NULL" && $end_inst ne ""} {
      if {[[$end_inst getMaster] isBlock]} {
        set end_kind memory
      } elseif {[string match */SI $end_name]} {
        set end_kind scan
      } else {
        set end_kind register
      }
    } elseif {[$block findBTerm $end_name] ne "NULL"} {
      set end_kind port
      set end_inst ""
    }
  }
  lassign [launch_of $source] launch hops
  set launch_name ""
  set launch_cell ""
  set launch_head ""
  if {[string match port:* $launch]} {
    set launch_name $launch
  } elseif {$launch ne ""} {
    set launch_name [$launch getName]
    set launch_cell [[$launch getMaster] getName]
    set launch_head [head_of $launch]
  }
  set capture_head [expr {$end_inst eq "" || $end_inst eq "NULL" ? "" : [head_of $end_inst]}]
  if {$end_kind eq "memory"} {
    dict incr memory_buffers [$end_inst getName] [llength $buffers]
  }
  set slack [dict get $figures slack]
  set without [expr {$delay eq "" || $slack eq "" ? "" : $slack - $delay}]
  puts $out [join [list [$first getName] [llength $buffers] $delay $end_kind $end_name $memory_ends \
    $launch_name $launch_cell $hops $launch_head $capture_head [dict get $figures start] $end_name \
    [dict get $figures launch] [dict get $figures capture] [dict get $figures credit] [dict get $figures uncertainty] \
    [dict get $figures hold] [dict get $figures cells] $slack $without] "\t"]
}
close $out

# ---------------------------------------------------------------- memories
set out [open $::env(TRACE_DIR)/memories.tsv w]
puts $out [join {memory head clock_ss clock_ff target_ss inputs hold_buffers worst_hold_ff launch_early_ff_min launch_early_ff_median} "\t"]
set register_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set master [[ord::get_db] findMaster [get_property $cell ref_name]]
  if {$master ne "NULL" && ![$master isBlock]} {
    lappend register_arrivals [arrival $pin slow late]
  }
}
set sorted [lsort -real $register_arrivals]
set median_ss [lindex $sorted [expr {[llength $sorted] / 2}]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [clock_pin $inst]
  set clock_ss [arrival [sta::db_to_sta_pin $pin] slow early]
  set clock_ff [arrival [sta::db_to_sta_pin $pin] fast early]
  set inputs 0
  set worst ""
  set launches {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set sta_pin [sta::db_to_sta_pin $iterm]
    if {[get_property $sta_pin is_clock]} continue
    set slack [get_property $sta_pin slack_min]
    if {$slack eq "" || $slack > 1e6} continue
    incr inputs
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $out [join [list [$inst getName] [head_of $inst] $clock_ss $clock_ff [format %.1f $median_ss] $inputs \
    [expr {[dict exists $memory_buffers [$inst getName]] ? [dict get $memory_buffers [$inst getName]] : 0}] $worst] "\t"]
}
close $out

# ---------------------------------------------------------------- sinks
# Sinks are given without the derates, as the clock limits count them.
unset_timing_derate
set out [open $::env(TRACE_DIR)/sinks.tsv w]
puts $out [join {pin kind head early_ss late_ss early_ff late_ff} "\t"]
foreach pin [all_registers -clock clk -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set inst [$block findInst [get_full_name $cell]]
  set kind [expr {[[$inst getMaster] isBlock] ? "memory" : "flop"}]
  puts $out [join [list [get_full_name $pin] $kind [head_of $inst] [arrival $pin slow early] [arrival $pin slow late] \
    [arrival $pin fast early] [arrival $pin fast late]] "\t"]
}
close $out
utl::report "Hold trace: [llength $chains] chains written to $::env(TRACE_DIR)"
