# ============================================================================
# port_buffers.tcl  A buffer behind every input port
# ============================================================================
# Timing repair takes out buffers it finds useless, those at ports too, so
# every input port that reaches logic directly gets a buffer here, and all
# port buffers are held from then on. Clock ports are left to the trees.
set block [ord::get_db_block]
set db    [ord::get_db]
regsub {^TAPCELL} $::env(TAP_CELL_NAME) {} flavor
set port_master [$db findMaster BUFx4$flavor]

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set added 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND}} continue
  if {[$port getName] in $clock_ports} continue
  set net [$port getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    [[lindex $loads 0] getInst] setDoNotTouch 1
    continue
  }
  set name "port_buffer_[incr added]"
  set buffer [odb::dbInst_create $block $port_master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  foreach load $loads {
    $load disconnect
    $load connect $inner
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
}
utl::report "Port buffers: $added added."
