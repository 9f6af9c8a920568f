# ============================================================================
# layout_hook.tcl  laypnr settings for the layout flow's repairs
# ============================================================================
# laypnr's repair_timing goes on padding ends that already meet the hold
# margin. On global routes that put in about 1,800 of 4,342 hold buffers
# after every end met the margin, so repair is held to the ends that miss it.
if {[info commands ::laypnr_repair_timing] eq ""} {
  rename ::repair_timing ::laypnr_repair_timing
  proc ::repair_timing {args} {
    if {"-hold_missed_only" ni $args} {
      lappend args -hold_missed_only
    }
    ::laypnr_repair_timing {*}$args
  }
}
