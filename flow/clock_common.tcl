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
