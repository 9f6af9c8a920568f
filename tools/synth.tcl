# ============================================================================
# synth.tcl  gatesyn script: RTL to ASAP7 gates at the slow corner
# ============================================================================

set top      $::env(SYNTH_TOP)
set netlist  $::env(SYNTH_NETLIST)
set reports  $::env(SYNTH_REPORTS)
set lef_dir  $::env(FLOW_HOME)/platforms/asap7/lef

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner, in the order that tools.mk gives
read_liberty $::env(SYNTH_LIBS)

read_lef [list \
    $lef_dir/asap7_tech_1x_201209.lef \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
    $lef_dir/fakeram_256x128.lef \
    $lef_dir/fakeram_256x64.lef \
    $lef_dir/fakeregfile_128x64.lef]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# DFFHQx4 has no scan twin, so every register maps to DFFHQN, which the
# layout swaps for SDFH. Clock gates come only from the RTL's instances.
set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top $top $::env(SYNTH_RTL)

# Registers keep the RTL's names and count, constant and duplicated ones too,
# so that the sign-off comparison with the RTL pairs them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design $top

# An always-enabled clock gate would otherwise be removed as a plain wire
set clock_gates [get_cells -hierarchical * -filter "ref_name == ICGx1_ASAP7_75t_L"]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, while
# gatesyn counts them from the clock source and adds its own tree estimate.
# A zero latency lines both up.
set_clock_latency 0 [all_clocks]

# ----------------------------------------------------------------------------
# Synthesis and reports
# ----------------------------------------------------------------------------
synthesize -stages $::env(SYNTH_STAGES)

write_netlist $netlist

report_results                                   > $reports/results.txt
report_cell_usage                                > $reports/cell_usage.txt
report_design_area                               > $reports/area.txt
report_checks -path_count 20 -group_path_count 5 > $reports/checks.txt
report_wns -digits 1                             > $reports/wns.txt
report_tns -digits 1                             > $reports/tns.txt
report_estimate -path_count 10                   > $reports/estimate.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/drc.txt
