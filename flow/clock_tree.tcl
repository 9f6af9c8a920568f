# ============================================================================
# clock_tree.tcl  Clock structure and tree builder settings
# ============================================================================
# The platform prices clock wires at 51 ohm/um, far above the upper layers
# that carry them, so clock nets are estimated as M5.
set_wire_rc -clock -layer M5

# Trunk, feed and ribs run on M6 and M7.
set_routing_layers -clock M6-M7
source [file join [file dirname [info script]] clock_ribs.tcl]

# ---------------------------------------------------------------- tree builder
# clk is complete down to the heads, which drive their registers directly.
# The tree builder makes the trees of the other clocks alone.
set other_clocks {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port ne "NULL" && [$port getName] ne "clk" && [$port getNet] ne "NULL"} {
      lappend other_clocks [[$port getNet] getName]
    }
  }
}
set ::env(CTS_ARGS) [list -clk_nets $other_clocks -sink_clustering_enable]
