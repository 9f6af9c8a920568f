# ============================================================================
# global_route.tcl  Routing layers, clock rule and capacity
# ============================================================================
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# M6 carries the strip's crossing wires, the clock feed and the rib tops,
# where the first routes came out one track over the usual reserve, so it
# and M7 keep a smaller reserve.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6-M7 0.15

# ---------------------------------------------------------------- clock rule
# Trunk, feed and ribs keep double spacing on M6 and M7. Their width stays
# the least: the kit's width table on these layers goes from 0.032 um
# straight to 0.16 um, and the router draws no wider wire there, since the
# cuts under it would have to be as wide as the metal.
set rule_name [expr {[info exists ::env(CLOCK_RULE)] ? $::env(CLOCK_RULE) : "clock_spaced"}]
create_ndr -name $rule_name -spacing {M6:M7 *2}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^clock_(hub|feed(_\d+)*|rib_\d+_(north|south))$} [$inst getName]]} {
    assign_ndr -ndr $rule_name -net [[[$inst findITerm Y] getNet] getName]
  }
}

source [file join [file dirname [info script]] hold_cells.tcl]

# ---------------------------------------------------------------- hold trim
# The repair on global routes is followed by the trim of its hold chains,
# with the nets that the trim joins routed again.
source [file join [file dirname [info script]] hold_trim.tcl]
if {[info commands ::flow_repair_timing_helper] eq ""} {
  rename ::repair_timing_helper ::flow_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::flow_repair_timing_helper {*}$args
    if {"-setup" in $args} return
    global_route -start_incremental
    trim_hold_chains
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}

# ---------------------------------------------------------------- clock balance
# The tree was balanced on placement estimates. A first global route gives
# the clock wires their layers and vias, and the heads are balanced again
# on it before the flow routes and repairs.
global_route
set ::clock_parasitics global_routing
source [file join [file dirname [info script]] clock_equalize.tcl]
