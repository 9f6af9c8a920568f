# ============================================================================
# hold_report.tcl  Hold buffers by the kind of endpoint they serve
# ============================================================================
# A hold buffer is counted once, for the first endpoint found behind it
# through other hold buffers: a scan link (SI), a memory input, an output
# port, or any other register or gate input (functional).
set block [ord::get_db_block]

set classes {scan 0 memory 0 port 0 functional 0}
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
        set class functional
      }
      if {$class ne ""} break
    }
  }
  if {$class eq ""} {
    set class functional
  }
  dict incr classes $class
}
utl::report [format "Hold buffers: %d for %d flops (one for %.1f flops)" $buffers $flops \
  [expr {$buffers ? double($flops) / $buffers : 0.0}]]
dict for {class count} $classes {
  utl::report [format "Hold buffers: %-10s %6d" $class $count]
}
