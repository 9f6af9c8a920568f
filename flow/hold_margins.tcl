# ============================================================================
# hold_margins.tcl  Clock pins where hold repair keeps more in hand
# ============================================================================
# The memories' inputs need 50 ps of hold from typical-only views, and their
# clock heads spread by a few ps after routing. The registers that capture
# input ports are repaired without the ports' drivers, against a reference
# register that the port budgets take afresh on each extraction. Repair keeps
# 5 ps more than the constraints' 10 ps of hold uncertainty at the clock pins
# of the memories and of these registers.
set hold_margin_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend hold_margin_pins {*}[get_pins -of_objects [sta::db_inst_to_sta $inst] -filter "is_clock"]
  }
}

set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(rst_n|presetn|scan_en|test_mode|scan_in.*)$} [get_full_name $port]]} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
}
foreach name [dict keys $port_registers] {
  lappend hold_margin_pins {*}[get_pins -of_objects [get_cells $name] -filter "is_clock"]
}
utl::report "Hold margins: [llength $hold_margin_pins] clock pins of memories and port registers"
