# ============================================================================
# write_netlist.tcl  Logic netlist of a layout for simulation
# ============================================================================
proc give_up {detail} {
  puts "FAIL  netlist: $detail"
  exit 1
}

foreach name {LAYOUT_DEF NETLIST_OUT TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "setting $name is not given"
  }
}
set lefs [concat [list $::env(TECH_LEF) $::env(SC_LEF)] $::env(ADDITIONAL_LEFS)]
foreach file [concat $lefs [list $::env(LAYOUT_DEF)]] {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "$file cannot be read"
  }
}
foreach lef $lefs {
  if {[catch {read_lef $lef} message]} {
    give_up "$lef: $message"
  }
}
if {[catch {read_def $::env(LAYOUT_DEF)} message]} {
  give_up "$::env(LAYOUT_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  give_up "$::env(LAYOUT_DEF) holds no design"
}

# ---------------------------------------------------------------- physical cells
# Taps, fillers and decaps have no signal pin and no model, so they go.
set removed 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

file mkdir [file dirname $::env(NETLIST_OUT)]
write_verilog $::env(NETLIST_OUT)
puts "netlist: [llength [$block getInsts]] cells of $::env(LAYOUT_DEF) in $::env(NETLIST_OUT), $removed without signal pins left out"
