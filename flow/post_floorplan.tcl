# ============================================================================
# post_floorplan.tcl  Scan swap and the respin's held nets
# ============================================================================
source [file join [file dirname [info script]] scan_swap.tcl]

# ---------------------------------------------------------------- respin nets
# The respin's spare gates take over each merge's head_first net and read
# its head_pop net, so repair must neither buffer nor rename them.
set held 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {u_merge\.head_(first|pop)$} [string map {\\ ""} [$net getName]]]} {
    $net setDoNotTouch 1
    incr held
  }
}
if {$held != 4} {
  utl::error FLW 915 "Expected the head_first and head_pop nets of both merges, found $held."
}
utl::report "Respin nets: $held held against repair."

# ---------------------------------------------------------------- head_pop drivers
# The grant limit adds six spare-gate inputs and their wire, about 16 fF, to
# each head_pop net and so doubles its load. Behind a one-times driver that
# cost 200 ps at SS, so each driver takes the strongest cell of its kind up
# to four times and is held against repair, which would size it for the base load.
set sized 0
foreach net [[ord::get_db_block] getNets] {
  if {![regexp {u_merge\.head_pop$} [string map {\\ ""} [$net getName]]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*)x([0-9]+)(f?_ASAP7_75t_[A-Z]+)$} $master -> kind drive tail]} {
      utl::error FLW 916 "The head_pop driver [$inst getName] is a $master, whose drive is not in its name."
    }
    foreach stronger {4 3 2} {
      set strong [[ord::get_db] findMaster "${kind}x$stronger$tail"]
      if {$strong ne "NULL" && $stronger > $drive} {
        $inst swapMaster $strong
        break
      }
    }
    $inst setDoNotTouch 1
    utl::report "head_pop driver [$inst getName]: $master, now [[$inst getMaster] getName]."
    incr sized
  }
}
if {$sized != 2} {
  utl::error FLW 917 "Expected one driver on each of the two head_pop nets, found $sized."
}
