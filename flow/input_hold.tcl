# ============================================================================
# input_hold.tcl  Hold at the input ports, with and without drivers
# ============================================================================
set corner  $::env(INPUT_HOLD_CORNER)
set mode    $::env(INPUT_HOLD_MODE)
set drivers $::env(INPUT_HOLD_DRIVERS)
set table   $::env(INPUT_HOLD_TABLE)

# One corner's libraries a session
set corner_libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($corner_libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(INPUT_HOLD_RESULTS)/6_final.odb
read_spef $::env(INPUT_HOLD_SPEF)

# Without drivers, each input switches with an ideal edge at the port, as a
# strong driver of the top would give it.
if {!$drivers} {
  rename set_driving_cell set_driving_cell_kept
  proc set_driving_cell {args} {}
}
set ::clock_tree_built 1
set sdc_mode $mode
read_sdc [file join [file dirname [info script]] .. constraints gelada_rru.sdc]
read_spef $::env(INPUT_HOLD_SPEF)

# ---------------------------------------------------------------- groups
proc port_group {name} {
  foreach {pattern group} {
    {^s_req_}           request
    {^m_res_tready$}    result_ready
    {^m_exc_tready$}    exception_ready
    {^(psel|penable|pwrite|paddr|pwdata|pstrb)} apb
    {^scan_in}          scan_in
    {^(scan_en|test_mode)$} test_control
  } {
    if {[regexp $pattern $name]} { return $group }
  }
  return other
}

# ---------------------------------------------------------------- ports
# Each row: the worst hold end behind the port in one capture clock, its
# slack, the data's arrival at the register, the capture clock's arrival
# there, and the reference register's clock arrival that the port budget
# counts from. A port that reaches both clocks, as scan_en does in the shift
# mode, gets a row for each.
set out [open $table w]
puts $out [join {corner mode drivers group port clock endpoint slack_ps data_ps capture_clock_ps hold_ps reference_ps} \t]
set timed 0
foreach port [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]] {
  if {$port in {rst_n presetn}} continue
  set rows 0
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set ends [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay min \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} continue
    set end [lindex $ends 0]
    set path [$end path]
    set endpoint [get_full_name [[$end vertex] pin]]
    set slack [expr {[$end slack] * 1e12}]
    set data [expr {[$end data_arrival_time] * 1e12}]
    set capture [expr {[$end target_clk_delay] * 1e12}]
    set hold [expr {[$end margin] * 1e12}]
    set reference [expr {[[$path start_path] arrival] * 1e12}]
    puts $out [join [list $corner $mode $drivers [port_group $port] $port $clock $endpoint \
      [format %.2f $slack] [format %.2f $data] [format %.2f $capture] [format %.2f $hold] [format %.2f $reference]] \t]
    incr rows
  }
  if {$rows} {
    incr timed
  } else {
    puts $out [join [list $corner $mode $drivers [port_group $port] $port - - - - - - -] \t]
  }
}
close $out
utl::report "Input hold: $timed ports timed at $corner in $mode, drivers $drivers"
