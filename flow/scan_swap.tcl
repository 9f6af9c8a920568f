# ============================================================================
# scan_swap.tcl  Replace every flop by its scan twin
# ============================================================================
# The kit's scan flops have QN only, like the flops that synthesis maps to,
# so each swap keeps D, CLK and QN on their nets. SI stays open until the
# chains are stitched after the first global placement.
set block [ord::get_db_block]
set db    [ord::get_db]

set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
  utl::error FLW 910 "Port scan_en is missing."
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_port connect $scan_enable
}

# ---------------------------------------------------------------- swap
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q(x[0-9]+)} $name]} {
    utl::error FLW 911 "Flop [$inst getName] ($name) has no scan twin."
  }
  if {[regexp {^DFF[HL]QNx[0-9]+} $name]} {
    lappend flops $inst
  }
}

set swapped 0
foreach inst $flops {
  regsub {^DFF([HL])QN(x[0-9]+)} [[$inst getMaster] getName] {SDF\1\2} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin eq "NULL"} {
    utl::error FLW 912 "Scan flop $twin_name is not in the libraries."
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
utl::report "Scan swap: $swapped flops replaced by scan flops."
