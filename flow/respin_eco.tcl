# ============================================================================
# respin_eco.tcl  Metal-only change from spare cells
# ============================================================================
# Each file of RESPIN_PATCHES is one structural module of spare kinds. Its
# ports name the base's nets in their comments:
#   net NAME                a net of the base
#   net NAME, new driver    an output that takes over the net from its driver
#   REGISTER QN             the net on the register's QN pin
#   REGISTER D, ...         an output that takes the register's D pin off its tie
# Every instance is realized by a free spare of its kind near its own hooks
# or those of its part (the instance name up to the first underscore). No
# cell is added, moved or resized.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# The base kept 100 ps of setup slack through each merge's head_first net
# for this change. The respin spends it, so the reserve is taken off.
unset_path_exceptions -through [get_nets *u_merge.head_first]

proc plain {name} {
  return [string map {\\ ""} $name]
}

# ---------------------------------------------------------------- base lookups
set nets {}
foreach net [$block getNets] {
  dict set nets [plain [$net getName]] $net
}
set registers {}
set spares {}
set masters {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  regsub {\$.*$} $name {} register
  dict set registers $register $inst
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} {
    dict set spares $inst [list $group $kind]
    dict set masters $kind [$inst getMaster]
  }
}

proc register_pin {register pin} {
  upvar registers registers
  if {![dict exists $registers $register]} {
    utl::error FLW 970 "Register $register is not in the layout."
  }
  return [[dict get $registers $register] findITerm $pin]
}

proc base_net {name} {
  upvar nets nets
  if {![dict exists $nets $name]} {
    utl::error FLW 971 "Net $name is not in the layout."
  }
  return [dict get $nets $name]
}

# A spare is free while every input other than its clock and scan pins
# stays on its group's tie net.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || $pin in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_\d+_tie$} [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc own_hooks {connections} {
  upvar hooks hooks
  set own {}
  foreach wire [dict values $connections] {
    if {[dict exists $hooks $wire]} {
      dict set own $wire [dict get $hooks $wire]
    }
  }
  return [dict values $own]
}

# Nearest free spare of the cell's kind to the mean place. A cell on the
# head_first path takes an SLVT spare of the merge groups, and another
# flavour only when no SLVT one of its kind is left.
proc realize {cell places reference {flavor ""}} {
  upvar block block spares spares chosen chosen realized realized
  upvar module module changed_cells changed_cells
  lassign $cell name kind
  if {[llength $places] == 0} {
    utl::error FLW 979 "$name has no place to be realized by."
  }
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set x [expr {$sum_x / [llength $places]}]
  set y [expr {$sum_y / [llength $places]}]

  set best ""
  foreach wanted [list $flavor ""] {
    dict for {spare entry} $spares {
      if {[lindex $entry 1] ne $kind || [dict exists $chosen $spare] || ![is_free $spare]} continue
      if {$wanted ne "" && ![string match *_$wanted [[$spare getMaster] getName]]} continue
      lassign [location $spare] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $spare]
      }
    }
    if {$best ne ""} break
  }
  if {$best eq ""} {
    utl::error FLW 975 "No free spare $kind is left for $name."
  }
  lassign $best distance spare
  dict set chosen $spare 1
  dict set realized $name $spare
  utl::report [format "Respin %s: %-28s on %-24s %6.1f um from %s" $module $name [plain [$spare getName]] \
    [expr {double($distance) / [$block getDbUnitsPerMicron]}] $reference]
  incr changed_cells
}

# ---------------------------------------------------------------- patches
set touched {}
set changed_cells 0
set change 0
foreach file $::env(RESPIN_PATCHES) {
  incr change
  set realized {}
  set text [read [set channel [open $file]]]
  close $channel
  regexp {module\s+(\w+)} $text -> module

  set ports {}
  foreach {line direction port hook} [regexp -all -inline -line {^\s*(input|output)\s+wire\s+(\w+),?\s*//\s*(.*?)\s*$} $text] {
    dict set ports $port [list $direction $hook]
  }
  set cells {}
  foreach {line master name pins} [regexp -all -inline -line {^\s*([A-Z][A-Za-z0-9]*_ASAP7_75t_[A-Z]+)\s+(\w+)\s*\((.*)\);} $text] {
    set connections {}
    foreach {pair pin wire} [regexp -all -inline {\.(\w+)\((\w+)\)} $pins] {
      dict set connections $pin $wire
    }
    regsub {_ASAP7_75t_[A-Z]+$} $master {} kind
    lappend cells [list $name [string tolower $kind] $connections]
  }
  if {[dict size $ports] == 0 || [llength $cells] == 0} {
    utl::error FLW 972 "$file holds no ports or no cells."
  }

  # Hooks and the place of each part
  set wires {}
  set drives {}
  set hooks {}
  set places {}
  dict for {port entry} $ports {
    lassign $entry direction hook
    set part [lindex [split $port _] 0]
    if {[regexp {^net (\S+?)(, new driver)?$} $hook -> name takeover]} {
      set net [base_net $name]
      if {$direction eq "output"} {
        if {$takeover eq ""} {
          utl::error FLW 973 "Output $port must take over its net."
        }
        dict set drives $port [list takeover $net]
      } else {
        dict set wires $port $net
      }
      set anchor [driver_of $net]
    } elseif {[regexp {^(\S+) QN$} $hook -> register]} {
      set pin [register_pin $register QN]
      dict set wires $port [$pin getNet]
      set anchor $pin
    } elseif {[regexp {^(\S+) D\M} $hook -> register]} {
      set pin [register_pin $register D]
      dict set drives $port [list register $pin]
      set anchor $pin
    } else {
      utl::error FLW 974 "Port $port of $file has no hook that the script reads: '$hook'."
    }
    if {$anchor ne ""} {
      dict set hooks $port [location [$anchor getInst]]
      dict lappend places $part [dict get $hooks $port]
    }
  }

  # Takeover gates, their flops and loads
  set drivers {}
  foreach cell $cells {
    lassign $cell name kind connections
    if {![dict exists $masters $kind]} {
      utl::error FLW 978 "The base has no spare of kind $kind for $name."
    }
    dict for {pin wire} $connections {
      set terminal [[dict get $masters $kind] findMTerm $pin]
      if {$terminal ne "NULL" && [$terminal getIoType] eq "OUTPUT"} {
        dict set drivers $wire $cell
      }
    }
  }
  set gates {}
  dict for {port entry} $drives {
    if {[lindex $entry 0] eq "takeover" && [dict exists $drivers $port]} {
      dict set gates [lindex [dict get $drivers $port] 0] 1
    }
  }
  set flops {}
  foreach cell $cells {
    lassign $cell name kind connections
    if {![dict exists $gates $name]} continue
    foreach wire [dict values $connections] {
      if {![dict exists $drivers $wire]} continue
      lassign [dict get $drivers $wire] source source_kind
      if {![dict exists $gates $source] && [[dict get $masters $source_kind] isSequential]} {
        dict set flops $source $name 1
      }
    }
  }
  set loads {}
  foreach cell $cells {
    lassign $cell name kind connections
    if {[dict exists $gates $name] || [dict exists $flops $name]} continue
    foreach wire [dict values $connections] {
      if {![dict exists $drivers $wire]} continue
      set source [lindex [dict get $drivers $wire] 0]
      if {[dict exists $flops $source]} {
        dict set loads $name $source 1
      }
    }
  }

  # Spares. The takeover gates, their flops and the flops' other loads are
  # placed first and by each other, because they spend the base's setup
  # reserve through head_first and their part's hooks can lie far apart.
  set chosen {}

  # Takeover gates by their own hooks
  foreach cell $cells {
    lassign $cell name kind connections
    if {[dict exists $gates $name]} {
      realize $cell [own_hooks $connections] "its own hooks" SL
    }
  }

  # Their flops by the gates and own hooks
  foreach cell $cells {
    lassign $cell name kind connections
    if {![dict exists $flops $name]} continue
    set fed [dict keys [dict get $flops $name]]
    set own [own_hooks $connections]
    set reference [join $fed ", "]
    if {[llength $own] > 0} {
      append reference " and its own hooks"
    }
    realize $cell [concat [lmap gate $fed {location [dict get $realized $gate]}] $own] $reference SL
  }

  # Other loads of the flops beside them
  foreach cell $cells {
    lassign $cell name
    if {![dict exists $loads $name]} continue
    set sources [dict keys [dict get $loads $name]]
    realize $cell [lmap flop $sources {location [dict get $realized $flop]}] [join $sources ", "] SL
  }

  # The rest by their part's hooks
  foreach cell $cells {
    lassign $cell name
    if {![dict exists $realized $name]} {
      realize $cell [dict get $places [lindex [split $name _] 0]] "its part's hooks"
    }
  }

  # The list keeps the file's order, which the equivalence reads.
  set list_file [open $::env(RESULTS_DIR)/eco_cells_change$change.txt w]
  foreach cell $cells {
    puts $list_file [plain [[dict get $realized [lindex $cell 0]] getName]]
  }
  close $list_file

  # Spares and held nets are dont_touch against repair, which also bars
  # the connections made here. The hold is lifted while they are made and
  # put back after.
  set held {}
  foreach spare [dict values $realized] {
    if {[$spare isDoNotTouch]} {
      $spare setDoNotTouch 0
      lappend held $spare
    }
  }
  foreach net [concat [dict values $wires] [lmap entry [dict values $drives] {lindex $entry 1}]] {
    set object [expr {[string match *dbITerm* $net] ? [$net getNet] : $net}]
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }

  # Output wires first, so that every input finds its net
  foreach cell $cells {
    lassign $cell name kind connections
    set spare [dict get $realized $name]
    dict for {pin wire} $connections {
      set iterm [$spare findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error FLW 976 "[$spare getName] has no pin $pin."
      }
      if {![$iterm isOutputSignal]} continue
      if {[dict exists $drives $wire]} {
        lassign [dict get $drives $wire] how target
        if {$how eq "takeover"} {
          set old [driver_of $target]
          if {$old ne ""} {
            $old disconnect
          }
          set net $target
        } else {
          set net [odb::dbNet_create $block "eco_${module}_$wire"]
          dict set touched [$target getNet] 1
          $target disconnect
          $target connect $net
        }
        $iterm disconnect
        $iterm connect $net
      } elseif {[$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      } else {
        set net [odb::dbNet_create $block "eco_${module}_$wire"]
        $iterm connect $net
      }
      dict set wires $wire $net
      dict set touched $net 1
    }
  }
  foreach cell $cells {
    lassign $cell name kind connections
    set spare [dict get $realized $name]
    dict for {pin wire} $connections {
      set iterm [$spare findITerm $pin]
      if {![$iterm isInputSignal]} continue
      if {![dict exists $wires $wire]} {
        utl::error FLW 977 "Wire $wire of $name has no driver in $file."
      }
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [$iterm getNet] 1
      }
      $iterm disconnect
      $iterm connect [dict get $wires $wire]
      dict set touched [dict get $wires $wire] 1
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}
utl::report "Respin: $changed_cells spare cells used, [dict size $touched] nets touched."

# ---------------------------------------------------------------- routing
# Only the touched nets lose their wires. Placement, fill and every other
# wire stay as in the base.
global_route -start_incremental
foreach net [dict keys $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_respin.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/respin_route_drc.rpt -verbose 1
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
