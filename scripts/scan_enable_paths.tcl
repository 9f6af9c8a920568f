# ============================================================================
# scan_enable_paths.tcl  Setup and hold from scan_en by capture clock
# ============================================================================
set corner $::env(SCAN_PATHS_CORNER)
set mode   $::env(SCAN_PATHS_MODE)
set grade  $::env(SCAN_PATHS_GRADE)
set spef   $::env(SCAN_PATHS_SPEF)
set table  $::env(SCAN_PATHS_TABLE)
if {![file readable $spef]} {
  puts "FAIL  scan enable paths: $spef cannot be read"
  exit 1
}

# One corner's libraries a session
set corner_libraries [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($corner_libraries) $::env(ADDITIONAL_LIBS)] {
  read_liberty $library
}
read_db $::env(SCAN_PATHS_RESULTS)/6_final.odb
read_spef $spef

set ::clock_tree_built 1
set sdc_mode $mode
set speed_grade $grade
read_sdc [file join [file dirname [info script]] .. constraints gelada_rru.sdc]
read_spef $spef

# ---------------------------------------------------------------- paths
# Each row: capture clock, check, the pins that scan_en drives (scan enables
# of the flops and test enables of the clock gates, on any clock), those with
# a timed path from scan_en in this clock, the worst slack and its endpoint.
set loads [llength [get_fanout -from [get_ports scan_en] -endpoints_only -flat -trace_arcs all]]
set out [open $table w]
puts $out [join {grade mode corner clock check loads timed slack_ps endpoint} \t]
foreach clock {clk pclk} {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports scan_en] -to [get_clocks $clock] -path_delay $side \
      -group_path_count $loads -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [$end slack] < [$worst slack]} { set worst $end }
    }
    if {$worst eq ""} {
      set row [list $grade $mode $corner $clock $check $loads 0 - -]
    } else {
      set row [list $grade $mode $corner $clock $check $loads [llength $ends] \
        [format %.2f [expr {[$worst slack] * 1e12}]] [get_full_name [[$worst vertex] pin]]]
    }
    puts $out [join $row \t]
    puts "Scan enable paths: [join $row {  }]"
  }
}
close $out
