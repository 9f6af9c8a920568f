# ============================================================================
# clock_report.tcl  Insertion delay and skew at every corner
# ============================================================================
# Arrivals are the late ones of the rising edge at the clock pins of every
# register and memory, with propagated clocks. Skew is the spread of those
# arrivals within one clock and corner. Each sink is also counted under the
# rib that feeds it.
set block [ord::get_db_block]

proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  sta::report_arrival $pin -scene $corner
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
      return [list $clock $late]
    }
  }
  return ""
}

proc rib_of {net} {
  upvar rib_of_net rib_of_net
  set start $net
  set rib "-"
  while {$net ne "NULL"} {
    if {[dict exists $rib_of_net $net]} {
      set rib [dict get $rib_of_net $net]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {[regexp {^clock_rib_(\d+)_(north|south)_\d+$} [$driver getName] -> index side]} {
      set rib $index
      break
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  dict set rib_of_net $start $rib
  return $rib
}

set rib_of_net {}
set pins [all_registers -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend pins {*}[get_pins -quiet -of_objects [sta::db_inst_to_sta $inst] -filter "is_clock"]
  }
}
set sinks {}
set slews {}
foreach pin $pins {
  set iterm [sta::sta_to_db_pin $pin]
  lappend sinks [list $pin [rib_of [$iterm getNet]] [[[$iterm getInst] getMaster] isBlock]]
  lappend slews [get_property $pin slew_max]
}
utl::report [format "Clock pins: %d, largest slew %.1f ps" [llength $pins] [tcl::mathfunc::max {*}$slews]]

foreach corner $::env(CORNERS) {
  set arrivals {}
  set ribs {}
  set memories {}
  foreach sink $sinks {
    lassign $sink pin rib macro
    set arrival [clock_arrival $pin $corner]
    if {$arrival eq ""} continue
    lassign $arrival clock late
    dict lappend arrivals $clock $late
    dict lappend ribs "$clock $rib" $late
    dict incr memories $clock $macro
  }
  dict for {clock values} $arrivals {
    set values [lsort -real $values]
    set count [llength $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    utl::report [format "Clock %-5s %-5s %6d sinks (%2d memory pins)  insertion %6.1f ps  earliest %6.1f  mean %6.1f  skew %6.1f ps" \
      $clock $corner $count [dict get $memories $clock] [lindex $values end] [lindex $values 0] $mean \
      [expr {[lindex $values end] - [lindex $values 0]}]]
    set clock_ribs [lsort -dictionary [lmap key [dict keys $ribs] {
      expr {[lindex $key 0] eq $clock ? [lindex $key 1] : [continue]}
    }]]
    if {[llength $clock_ribs] < 2} continue
    foreach rib $clock_ribs {
      set values [lsort -real [dict get $ribs "$clock $rib"]]
      utl::report [format "      rib %-3s %6d sinks  %6.1f .. %6.1f ps  mean %6.1f" $rib [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
  }
}
