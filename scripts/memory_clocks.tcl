# ============================================================================
# memory_clocks.tcl  Memory clock against its capture registers
# ============================================================================
# For every macro: its (read) clock arrival, the earliest and latest clock arrival
# of the registers that capture its read data, and the worst setup slack
# of its read paths and of the paths into its pins, at one corner.
foreach name {ODB LIBS SDC SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  memory_clocks: $name is not set"
    exit 1
  }
}
foreach library [split [string trim $::env(LIBS)]] {
  read_liberty $library
}
read_db $::env(ODB)
# SPEF names a parasitics file, or global_routing for the estimate on the
# global routes that a saved stage holds.
if {$::env(SPEF) ne "global_routing"} {
  read_spef $::env(SPEF)
}
set ::clock_tree_built 1
source $::env(SDC)
set_propagated_clock [all_clocks]
if {$::env(SPEF) eq "global_routing"} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
}

proc late_arrival {pin} {
  sta::redirect_string_begin
  report_arrival $pin
  set text [sta::redirect_string_end]
  if {![regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no arrival at [get_full_name $pin]"
  }
  return $late
}

proc worst {args} {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return "n/a"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Registers that capture a macro's read data, by a walk through the logic
# from its output pins in the database
proc capture_registers {inst} {
  set found {}
  set seen {}
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $seen $load] || [[$load getMaster] isBlock] || [$load findITerm GCLK] ne "NULL"} continue
      dict set seen $load 1
      if {[$load findITerm CLK] ne "NULL"} {
        lappend found $load
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

proc sta_pin {iterm} {
  set name [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_pins [string map {[ \\[ ] \\]} $name]]
}

proc clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk CLK}} {
      return [sta_pin $iterm]
    }
  }
  error "[$inst getName] has no clock pin"
}

puts [format "%-32s %8s %8s %8s %8s %8s" memory clock earliest latest read input]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [string map {\\ ""} [$inst getName]]
  set clock [late_arrival [clock_pin $inst]]
  set captures {}
  foreach register [capture_registers $inst] {
    lappend captures [late_arrival [clock_pin $register]]
  }
  if {[llength $captures] == 0} {
    puts "FAIL  memory_clocks: no capture register found for $name"
    exit 1
  }
  set captures [lsort -real $captures]
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  # Bus pins are taken from the cell, since an escaped bit name matches no
  # member of the bus.
  set inputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![regexp {/(clk|rclk|wclk)$} [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  set connected 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      incr connected
    }
  }
  if {[llength $inputs] < $connected} {
    puts "FAIL  memory_clocks: $name has $connected connected inputs, the timer found [llength $inputs]"
    exit 1
  }
  puts [format "%-32s %8.1f %8.1f %8.1f %8s %8s" $name $clock [lindex $captures 0] [lindex $captures end] \
    [worst -from $cell] [worst -to $inputs]]
  incr count
}
if {$count == 0} {
  puts "FAIL  memory_clocks: no memory found"
  exit 1
}
