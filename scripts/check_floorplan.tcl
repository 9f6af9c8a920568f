# ============================================================================
# check_floorplan.tcl  Floorplan, pin, scan and setting checks of a layout
# ============================================================================
set failures 0
set passes   0

proc verdict {ok item detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "PASS  $item: $detail"
  } else {
    incr failures
    puts "FAIL  $item: $detail"
  }
}

proc give_up {detail} {
  puts "FAIL  input: $detail"
  puts "check_floorplan: failed, input unusable"
  exit 1
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# ---------------------------------------------------------------- inputs
foreach name {LAYOUT_DEF TECH_LEF SC_LEF ADDITIONAL_LEFS MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              CORNERS IO_PLACER_H IO_PLACER_V MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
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
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set core [$block getCoreArea]
puts "Checking [$block getName] in $::env(LAYOUT_DEF)"

# ---------------------------------------------------------------- flow settings
verdict [expr {$::env(MAX_ROUTING_LAYER) eq "M7"}] "top routing layer" \
  "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), M7 wanted"
verdict [expr {$::env(MIN_ROUTING_LAYER) eq "M2"}] "bottom routing layer" \
  "MIN_ROUTING_LAYER is $::env(MIN_ROUTING_LAYER), M2 wanted"
verdict [expr {[join $::env(CORNERS)] eq "slow fast"}] "corners" \
  "CORNERS is '$::env(CORNERS)', 'slow fast' wanted"
set tech [[ord::get_db] getTech]
set top_layer [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# ---------------------------------------------------------------- die and utilization
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict [expr {$aspect >= 1.8 && $aspect <= 2.2}] "die shape" \
  [format "%.2f x %.2f um, aspect %.2f (1.8 to 2.2)" $die_width $die_height $aspect]

set cell_area  0.0
set macro_area 0.0
set cells 0
set logic_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[$master getType] eq "CORE"} { incr logic_cells }
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
verdict [expr {abs($utilization - 63.0) <= 4.0}] "utilization" \
  [format "%.1f%% of %.0f um2 (63 +/- 4), %d cells and taps of %.0f um2, macros %.0f um2" \
    $utilization $core_area $cells $cell_area $macro_area]

# ---------------------------------------------------------------- macros
set column {}
set register_files {}
set encapsulation {}
set macros {}
set unknown {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set pipe ""
  regexp {(?:^|[./])[gu]_pipe(?:_|\\?\[)(\d+)} $name -> pipe
  if {$pipe eq ""} { regexp {u_(?:ctx|res)_mem_(\d+)} $name -> pipe }
  if {$master eq "fakeram_256x64" && $pipe ne "" && [regexp {[./]u_root[./]} $name]} {
    dict lappend column "$pipe 0" $inst
  } elseif {$master eq "fakeram_256x128" && $pipe ne "" && [regexp {[./]u_level_?(\d+)[./]} $name -> level]} {
    dict lappend column "$pipe $level" $inst
  } elseif {$master eq "fakeram_256x64" && $pipe ne "" && [regexp {[./]u_target[./]} $name]} {
    dict lappend column "$pipe 9" $inst
  } elseif {$master eq "fakeregfile_128x64" && $pipe ne "" && [regexp {(?:^|[./])u_(ctx|res)_mem} $name -> kind]} {
    dict lappend register_files "$kind $pipe" $inst
  } elseif {$master eq "fakeram_256x128" && [regexp {(?:^|[./])u_encap[./]} $name]} {
    lappend encapsulation $inst
  } else {
    lappend unknown $name
  }
}
set complete [expr {[llength $macros] == 25 && [llength $unknown] == 0 && [llength $encapsulation] == 1}]
foreach pipe {0 1} {
  for {set index 0} {$index < 10} {incr index} {
    if {![dict exists $column "$pipe $index"] || [llength [dict get $column "$pipe $index"]] != 1} {
      set complete 0
    }
  }
  foreach kind {ctx res} {
    if {![dict exists $register_files "$kind $pipe"] || [llength [dict get $register_files "$kind $pipe"]] != 1} {
      set complete 0
    }
  }
}
verdict $complete "macro set" "[llength $macros] macros, 25 wanted, [llength $unknown] unknown [lrange $unknown 0 3]"
if {!$complete} {
  puts "check_floorplan: failed, the macro set is incomplete"
  exit 1
}

set fixed 1
set inside 1
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { set fixed 0 }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { set inside 0 }
}
verdict $fixed "macro status" "every macro is fixed"
verdict $inside "macro bounds" "every macro lies in the core"

set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
verdict [expr {$overlaps == 0}] "macro overlap" "$overlaps overlapping pairs"

# Columns in walk order west to east, one x per column, channels of 8 um
# and more on the west side of each, a west strip of 20 um and more and an
# east strip of 50 um and more.
set previous_east [$core xMin]
set columns_ok 1
set narrowest 1e9
set detail {}
for {set index 0} {$index < 10} {incr index} {
  set north [[dict get $column "0 $index"] getBBox]
  set south [[dict get $column "1 $index"] getBBox]
  if {[$north xMin] != [$south xMin]} { set columns_ok 0 }
  set gap [microns [expr {min([$north xMin], [$south xMin]) - $previous_east}]]
  set needed [expr {$index == 0 ? 20.0 : 8.0}]
  if {$gap < $needed} { set columns_ok 0 }
  if {$index > 0} { set narrowest [expr {min($narrowest, $gap)}] }
  if {$index == 0} { lappend detail [format "west strip %.1f um" $gap] }
  set previous_east [expr {max([$north xMax], [$south xMax])}]
}
set target_east $previous_east
set east_strip [microns [expr {[$core xMax] - $target_east}]]
lappend detail [format "narrowest channel %.1f um" $narrowest] [format "east strip %.1f um" $east_strip]
verdict [expr {$columns_ok && $east_strip >= 50.0}] "macro columns" [join $detail ", "]

set flush_ok 1
set worst 0.0
for {set index 0} {$index < 10} {incr index} {
  set north [[dict get $column "0 $index"] getBBox]
  set south [[dict get $column "1 $index"] getBBox]
  set worst [expr {max($worst, [microns [expr {[$core yMax] - [$north yMax]}]], [microns [expr {[$south yMin] - [$core yMin]}]])}]
}
verdict [expr {$worst <= 0.1}] "macro edges" [format "pipe 0 flush north, pipe 1 flush south, within %.3f um (0.1)" $worst]

set orient_ok 1
set orients {}
for {set index 0} {$index < 10} {incr index} {
  set north [[dict get $column "0 $index"] getOrient]
  set south [[dict get $column "1 $index"] getOrient]
  lappend orients $north
  set wanted [expr {$index % 2 == 0 ? "R0" : "MX"}]
  set mirrored [expr {$index % 2 == 0 ? "MX" : "R0"}]
  if {$north ne $wanted || $south ne $mirrored} { set orient_ok 0 }
}
verdict $orient_ok "macro orientation" "pipe 0 [join $orients { }], pipe 1 mirrored"

set files_ok 1
set x [[[dict get $register_files "ctx 0"] getBBox] xMin]
foreach key {{ctx 0} {res 0} {ctx 1} {res 1}} {
  set box [[dict get $register_files $key] getBBox]
  if {[$box xMin] != $x || [$box xMin] < $target_east} { set files_ok 0 }
}
set encap [[lindex $encapsulation 0] getBBox]
if {[$encap xMin] < $target_east} { set files_ok 0 }
verdict $files_ok "east strip macros" "register files in one column and the encapsulation macro east of the target column"

# Macro pins sit on the M4 tracks, which the flow puts at 0.012 um plus
# multiples of 0.048 um.
set off_track 0
foreach inst $macros {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($centre - round(0.012 * $dbu)) % round(0.048 * $dbu) != 0} { incr off_track }
  }
}
verdict [expr {$off_track == 0}] "macro pins on tracks" "$off_track signal pins off the M4 tracks"

# ---------------------------------------------------------------- keep-outs
# No row and no standard cell comes closer to a macro than the flow's halo.
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                         [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc intrudes {box} {
  upvar keepouts keepouts
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set bad_rows 0
foreach row [$block getRows] {
  if {[intrudes [$row getBBox]]} { incr bad_rows }
}
set bad_cells 0
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[intrudes [$inst getBBox]]} { incr bad_cells }
}
verdict [expr {$bad_rows == 0 && $bad_cells == 0}] "macro halos" \
  "$bad_rows rows and $bad_cells cells inside the halo of [format %.2f $::env(MACRO_ROWS_HALO_X)] x [format %.2f $::env(MACRO_ROWS_HALO_Y)] um"

# ---------------------------------------------------------------- taps
# Every row has a tap within 30 um of each of its points.
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reach [expr {30 * $dbu}]
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set points {}
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x <= [$box xMax]} { lappend points $x }
    }
  }
  if {[llength $points] == 0} {
    incr untapped
    continue
  }
  set points [lsort -integer $points]
  set gaps [list [expr {[lindex $points 0] - [$box xMin]}] [expr {[$box xMax] - [lindex $points end]}]]
  for {set i 1} {$i < [llength $points]} {incr i} {
    lappend gaps [expr {([lindex $points $i] - [lindex $points [expr {$i - 1}]]) / 2}]
  }
  if {[tcl::mathfunc::max {*}$gaps] > $reach} { incr untapped }
}
verdict [expr {$untapped == 0}] "taps" "$untapped of [llength [$block getRows]] rows have a point over 30 um from a tap"

# ---------------------------------------------------------------- pins
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set sides_ok 0
set misplaced {}
set layer_bad {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  incr pins
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "$name (unplaced)"
    continue
  }
  set box   [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  switch -glob -- $name {
    s_req_*  { set ok [expr {[$box xMin] == [$die xMin]}]; set want $::env(IO_PLACER_H) }
    m_res_*  -
    m_exc_*  { set ok [expr {[$box xMax] == [$die xMax]}]; set want $::env(IO_PLACER_H) }
    clk      -
    rst_n    { set ok [expr {[$box yMin] == [$die yMin] && abs($x - $centre) <= 2 * $dbu}]; set want $::env(IO_PLACER_V) }
    default  { set ok [expr {[$box yMin] == [$die yMin] && abs($x - $centre) <= 45 * $dbu}]; set want $::env(IO_PLACER_V) }
  }
  if {!$ok} { lappend misplaced $name }
  if {$layer ne $want || [[$box getTechLayer] getRoutingLevel] > $top_layer} { lappend layer_bad "$name ($layer)" }
}
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  "[llength $misplaced] of $pins pins off their side (s_req west, m_res and m_exc east, the rest at the south centre) [lrange $misplaced 0 4]"
verdict [expr {[llength $layer_bad] == 0}] "pin layers" \
  "[llength $layer_bad] pins off $::env(IO_PLACER_H) (west, east) and $::env(IO_PLACER_V) (south) [lrange $layer_bad 0 4]"

# ---------------------------------------------------------------- routing layers
# Signal wiring, where there is any, stays at or below the top layer. The
# DEF's NETS section is read as text for it.
set handle [open $::env(LAYOUT_DEF)]
set in_nets 0
set segments 0
set too_high 0
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*NETS\s+\d+} $line]} { set in_nets 1 }
  if {[regexp {^\s*END NETS} $line]} { set in_nets 0 }
  if {!$in_nets} continue
  if {[regexp {(ROUTED|NEW|FIXED|COVER)\s+(\S+)} $line -> kind layer]} {
    incr segments
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer ne "NULL" && [$tech_layer getRoutingLevel] > $top_layer} { incr too_high }
  }
}
close $handle
verdict [expr {$too_high == 0}] "signal layers" "$too_high of $segments signal wire segments above $::env(MAX_ROUTING_LAYER)"

set supply_top {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set top 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} continue
      set level [[$sbox getTechLayer] getRoutingLevel]
      if {$level > $top} { set top $level }
    }
  }
  lappend supply_top "[$net getName] M$top"
}
verdict [expr {[llength $supply_top] == 2 && [string match "*M9" [lindex $supply_top 0]] && [string match "*M9" [lindex $supply_top 1]]}] \
  "supply grid" "top layers: [join $supply_top {, }] (M9 wanted)"

# ---------------------------------------------------------------- scan
# Scan flops only, on clk or pclk. Once SI pins are wired, 16 chains run
# from scan_in[c] to scan_out[c] through buffers: chains 0 to 14 hold the
# clk flops in balanced lengths, chain 15 the pclk flops, and no chain ends
# on a synchronizer's first stage.
proc clock_port {net} {
  upvar clock_of_net clock_of_net
  set start $net
  set port ""
  while {$net ne "NULL"} {
    if {[dict exists $clock_of_net $net]} {
      set port [dict get $clock_of_net $net]
      break
    }
    if {[llength [$net getBTerms]] > 0} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
      }
    }
    if {$next eq "NULL"} break
    set net [$next getNet]
  }
  dict set clock_of_net $start $port
  return $port
}

# Loads of a net, seen through buffers, inverters and delay cells, which
# repair may put on scan paths.
proc loads_through_buffers {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found $bterm }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB[0-9]|CKBUF|CKINV)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

set clock_of_net {}
set scan_flops {}
set plain_flops {}
set domain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master]} {
    lappend scan_flops $inst
    dict set domain $inst [clock_port [[$inst findITerm CLK] getNet]]
  } elseif {[regexp {^(DFF|ASYNC_DFF)} $master]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] "scan flops" \
  "[llength $scan_flops] scan flops, [llength $plain_flops] flops without scan [lrange $plain_flops 0 3]"
set foreign {}
dict for {inst port} $domain {
  if {$port ni {clk pclk}} { lappend foreign "[$inst getName] ($port)" }
}
verdict [expr {[llength $foreign] == 0}] "scan clocks" "[llength $foreign] scan flops on neither clk nor pclk [lrange $foreign 0 3]"

# A synchronizer's first stage is its wrapper's meta flop that feeds the
# q flop of the same instance.
set stages {}
foreach inst $scan_flops {
  if {[regexp {^(.*[./])(meta|q)(\\?\[[0-9]+\\?\])?(\$.*)?$} [$inst getName] -> prefix stage index]} {
    dict set stages "$prefix$index" $stage $inst
  }
}
set first_stage {}
dict for {key pair} $stages {
  if {![dict exists $pair meta] || ![dict exists $pair q]} continue
  set qn [[[dict get $pair meta] findITerm QN] getNet]
  if {$qn eq "NULL"} continue
  if {[lsearch -exact [loads_through_buffers $qn] [[dict get $pair q] findITerm D]] >= 0} {
    dict set first_stage [dict get $pair meta] 1
  }
}
puts "NOTE  synchronizers: [dict size $first_stage] first stages found"

set wired 0
foreach inst $scan_flops {
  if {[[$inst findITerm SI] getNet] ne "NULL"} { incr wired }
}
set enable [[$block findBTerm scan_en] getNet]
set enable_loads [loads_through_buffers $enable]
set unenabled 0
set enabled {}
foreach load $enable_loads {
  if {[string match "*dbITerm" $load]} { dict set enabled [$load getInst] 1 }
}
foreach inst $scan_flops {
  if {![dict exists $enabled $inst]} { incr unenabled }
}
verdict [expr {$unenabled == 0}] "scan enable" "$unenabled scan flops whose SE is not driven from scan_en"

if {$wired == 0} {
  puts "NOTE  scan chains: not stitched yet, chain checks skipped"
} else {
  set member {}
  set lengths {}
  set chain_faults {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set length 0
    set last ""
    set clocks {}
    set ended 0
    set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
    while {$net ne "NULL"} {
      set next "NULL"
      set inputs {}
      foreach load [loads_through_buffers $net] {
        if {[string match "*dbBTerm" $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} { set ended 1 }
        } elseif {[[$load getMTerm] getName] eq "SI"} {
          lappend inputs $load
        }
      }
      if {[llength $inputs] > 1} {
        lappend chain_faults "chain $chain forks"
        break
      }
      if {[llength $inputs] == 0} break
      set inst [[lindex $inputs 0] getInst]
      if {[dict exists $member $inst]} {
        lappend chain_faults "chain $chain meets [$inst getName] again"
        break
      }
      dict set member $inst $chain
      dict set clocks [dict get $domain $inst] 1
      set last $inst
      incr length
      set net [[$inst findITerm QN] getNet]
    }
    lappend lengths $length
    if {!$ended} { lappend chain_faults "chain $chain does not reach scan_out\[$chain\]" }
    set wanted [expr {$chain == 15 ? "pclk" : "clk"}]
    if {[dict keys $clocks] ne $wanted} { lappend chain_faults "chain $chain holds [dict keys $clocks] flops" }
    if {$last ne "" && [dict exists $first_stage $last]} {
      lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
    }
  }
  set outside [expr {[llength $scan_flops] - [dict size $member]}]
  set core_lengths [lrange $lengths 0 14]
  set longest  [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  verdict [expr {[llength $chain_faults] == 0 && $outside == 0}] "scan chains" \
    "16 chains of [join $lengths { }] flops, $outside flops on no chain [lrange $chain_faults 0 3]"
  verdict [expr {$longest - $shortest <= max(4, $longest / 100)}] "scan balance" \
    "chains 0 to 14 hold $shortest to $longest flops"
}

# The scan enable reaches its loads through a tree, not from one net.
set widest 0
set nets [list $enable]
set depth 0
while {[llength $nets] > 0 && $depth < 64} {
  set next {}
  foreach net $nets {
    set fanout 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr fanout
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB[0-9]|CKBUF|CKINV)} [[$inst getMaster] getName]]} { lappend next [[$inst findITerm Y] getNet] }
    }
    set widest [expr {max($widest, $fanout)}]
  }
  set nets $next
  incr depth
}
if {$wired > 0} {
  verdict [expr {$widest <= 64 && $depth >= 3}] "scan enable tree" "$depth net levels, at most $widest loads a net (64)"
} else {
  puts "NOTE  scan enable tree: built after placement, not judged here"
}

# ---------------------------------------------------------------- spare cells
set spares 0
set untied 0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  incr spares
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND} || [$mterm getName] eq "SI"} continue
    if {[$iterm getNet] eq "NULL"} { incr untied }
  }
}
if {$spares == 0 && $wired == 0} {
  puts "NOTE  spare cells: added after the first placement, not judged here"
} else {
  set share [expr {100.0 * $spares / max(1, $logic_cells)}]
  verdict [expr {$share >= 1.2 && $share <= 2.0 && $untied == 0}] "spare cells" \
    [format "%d spare cells, %.2f%% of %d logic cells (1.2 to 2.0), %d inputs open" $spares $share $logic_cells $untied]
}

# ---------------------------------------------------------------- verdict
if {$failures > 0} {
  puts "check_floorplan: failed, $failures of [expr {$failures + $passes}] checks"
  exit 1
}
puts "check_floorplan: passed, $passes checks"
exit 0
