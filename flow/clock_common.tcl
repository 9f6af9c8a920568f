# ============================================================================
# clock_common.tcl  Clock tree lookups shared by the clock steps
# ============================================================================
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_input {inst} {
  set pin [$inst findITerm CLK]
  return [expr {$pin eq "NULL" ? [$inst findITerm A] : $pin}]
}

proc clock_output {inst} {
  set pin [$inst findITerm GCLK]
  return [expr {$pin eq "NULL" ? [$inst findITerm Y] : $pin}]
}

proc pin_arrival {iterm} {
  sta::redirect_string_begin
  sta::report_arrival [sta::db_to_sta_pin $iterm] -scene [lindex $::env(CORNERS) 0]
  set text [sta::redirect_string_end]
  if {[regexp {\^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return $late
  }
  return ""
}

proc head_arrival {net} {
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set late [pin_arrival $iterm]
    if {$late ne ""} {
      set sum [expr {$sum + $late}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

# One drive strength up or down within the head's own kind of cell
proc resize {inst step} {
  set db [ord::get_db]
  set ladders {
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  }
  set name [[$inst getMaster] getName]
  foreach ladder $ladders {
    foreach cell $ladder {
      if {[string match ${cell}_* $name]} {
        set index [expr {[lsearch $ladder $cell] + $step}]
        if {$index < 0 || $index >= [llength $ladder]} {
          return 0
        }
        regsub {^[^_]+} $name [lindex $ladder $index] sized
        $inst swapMaster [$db findMaster $sized]
        return 1
      }
    }
  }
  return 0
}

# Clock edge limit at the registers of a head, in ps
set slew_limit 55.0

proc head_slew {net} {
  set slew 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [expr {max($slew, [get_property [sta::db_to_sta_pin $iterm] slew_max])}]
    }
  }
  return $slew
}
