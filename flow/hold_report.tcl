# ============================================================================
# hold_report.tcl  Hold buffers by the kind of endpoint they serve
# ============================================================================
# A hold buffer is counted once, for the first endpoint found behind it
# through other hold buffers: a scan link (SI), a memory input, an output
# port, or any other register or gate input (functional).
set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_common.tcl]

# Functional endpoints are told apart by what drives the chain of hold
# buffers: an input port through its buffers, a register on the same clock
# head as the endpoint, a register under another head, or logic.
proc functional_kind {buffer endpoint} {
  set driver ""
  set inst $buffer
  while {$driver eq ""} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      set ::hold_input_port [[lindex [$net getBTerms] 0] getName]
      return input
    }
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source $iterm }
    }
    if {$source eq ""} {
      return functional_logic
    }
    set inst [$source getInst]
    if {![regexp {^hold\d+$} [$inst getName]]} {
      set driver $inst
    }
  }
  set stage $driver
  while {[regexp {^(BUF|INV)} [[$stage getMaster] getName]]} {
    set net [[$stage findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      set ::hold_input_port [[lindex [$net getBTerms] 0] getName]
      return input
    }
    set stage [driver_of $net]
    if {$stage eq ""} break
  }
  set launch [$driver findITerm CLK]
  set capture [[$endpoint getInst] findITerm CLK]
  if {$launch eq "NULL" || [$driver findITerm GCLK] ne "NULL"} {
    return functional_logic
  }
  if {$capture ne "NULL" && [$launch getNet] eq [$capture getNet]} {
    return functional_same_head
  }
  return functional_other_head
}

set classes {scan 0 memory 0 port 0 input 0 functional_same_head 0 functional_other_head 0 functional_logic 0}
set input_ports {}
set buffers 0
set flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    incr flops
  }
  if {![regexp {^hold\d+$} $name]} continue
  incr buffers
  set class ""
  set nets [list [[$inst findITerm Y] getNet]]
  while {$class eq "" && [llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} {
      set class port
      break
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[regexp {^hold\d+$} [$load getName]]} {
        lappend nets [[$load findITerm Y] getNet]
      } elseif {[[$load getMaster] isBlock]} {
        set class memory
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        set class scan
      } else {
        set class [functional_kind $inst $iterm]
      }
      if {$class ne ""} break
    }
  }
  if {$class eq ""} {
    set class functional_logic
  }
  dict incr classes $class
  if {$class eq "input"} {
    regsub {\[\d+\]$} $::hold_input_port {} port
    dict incr input_ports $port
  }
}
utl::report [format "Hold buffers: %d for %d flops (one for %.1f flops)" $buffers $flops \
  [expr {$buffers ? double($flops) / $buffers : 0.0}]]
dict for {class count} $classes {
  utl::report [format "Hold buffers: %-22s %6d" $class $count]
}
foreach port [lsort [dict keys $input_ports]] {
  utl::report [format "Hold buffers: input %-16s %6d" $port [dict get $input_ports $port]]
}

# ---------------------------------------------------------------- needless chains
# A chain of hold buffers is needless where the worst hold slack behind it,
# less the chain's own delay, still meets the repair's margin.
set margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] ? $::env(HOLD_SLACK_MARGIN) : 0.0}]
set chains 0
set needless 0
set needless_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  set source [driver_of [[$inst findITerm A] getNet]]
  if {$source ne "" && [regexp {^hold\d+$} [$source getName]]} continue
  incr chains
  set last $inst
  set length 1
  set slack ""
  while {1} {
    set next ""
    foreach iterm [[[$last findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[regexp {^hold\d+$} [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      } else {
        set value [get_property [sta::db_to_sta_pin $iterm] slack_min]
        if {$value ne "" && ($slack eq "" || $value < $slack)} {
          set slack $value
        }
      }
    }
    if {$next eq ""} break
    set last $next
    incr length
  }
  set delay [expr {[get_property [sta::db_to_sta_pin [$last findITerm Y]] arrival_min_rise] -
                   [get_property [sta::db_to_sta_pin [$inst findITerm A]] arrival_min_rise]}]
  if {$slack ne "" && $slack - $delay >= $margin} {
    incr needless
    incr needless_buffers $length
  }
}
utl::report [format "Hold buffers: %d chains, %d of them (%d buffers) would meet the %.0f ps margin without their buffers" \
  $chains $needless $needless_buffers $margin]

