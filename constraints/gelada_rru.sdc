# ============================================================================
# gelada_rru.sdc  Gelada-RRU timing constraints, ASAP7 units (ps, fF)
# ============================================================================

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# The layout flow reads this file alone, with sdc_mode unset. It then times
# the functional clocks with test_mode low and scan_en free, so that repair
# also sees the scan shift paths. The sign-off modes set sdc_mode first.
if {![info exists sdc_mode]} {
    set sdc_mode layout
}

# Speed grade. The block signs off at the specification's 740 ps (1.35 GHz)
# and at 689 ps (1.45 GHz) with one layout. A sign-off mode names its grade
# in speed_grade; the layout closes against the faster one, so that both
# grades are met by the same cells and wires.
if {![info exists speed_grade]} {
    set speed_grade [expr {$sdc_mode eq "layout" ? 1450 : 1350}]
}
switch -- $speed_grade {
    1350    { set core_period 740 }
    1450    { set core_period 689 }
    default { error "gelada_rru.sdc: speed_grade is 1350 or 1450, not $speed_grade" }
}

if {$sdc_mode eq "shift"} {
    set clk_period        10000
    set request_budget    4000
    set result_budget     4000
    set exception_budget  4000
    set test_budget       4000
} else {
    set clk_period        $core_period
    set request_budget    300
    set result_budget     370
    set exception_budget  330
    set test_budget       300
}
set apb_budget            4500
set async_bound           $core_period

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000       [get_ports pclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memory views are typical only, so their cells take twice the derate
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late  1.10 $typical_only

# ----------------------------------------------------------------------------
# Test mode
# ----------------------------------------------------------------------------
if {$sdc_mode eq "shift"} {
    # Scan shift holds test_mode high, which blocks both reset pins at their synchronizers
    set_case_analysis 1 [get_ports test_mode]
} else {
    # Functional operation holds test_mode low, so both resets reach their synchronizers
    set_case_analysis 0 [get_ports test_mode]
}
if {$sdc_mode eq "func"} {
    # Functional operation holds scan_en low, so flops load functional data and clock gates follow their enables
    set_case_analysis 0 [get_ports scan_en]
}
# The shift mode leaves scan_en free, so that its switch is timed at the 10 ns shift clock into every scan flop and
# clock gate of both clocks

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
# The layout repairs input hold without the data inputs' driver, as the top may drive them with any cell, and keeps it for setup
set input_driver_analysis [expr {$sdc_mode eq "layout" ? "-max" : ""}]
set_driving_cell {*}$input_driver_analysis -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]

set_load  3 [get_ports s_req_tready]
set_load 10 [get_ports {m_res_tvalid m_res_tdata[*] m_exc_tvalid m_exc_tdata[*]}]
set_load  5 [get_ports {prdata[*] pready pslverr scan_out[*]}]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

proc set_port_budget {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay  {*}$reference -max $budget $inputs
        set_input_delay  {*}$reference -min 0       $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget $outputs
        set_output_delay {*}$reference -min 0       $outputs
    }
}

# Request stream (clk)
set_port_budget $core $request_budget \
    [get_ports {s_req_tvalid s_req_tdata[*]}] \
    [get_ports s_req_tready]

# Result stream (clk)
set_port_budget $core $result_budget \
    [get_ports m_res_tready] \
    [get_ports {m_res_tvalid m_res_tdata[*]}]

# Exception stream (clk)
set_port_budget $core $exception_budget \
    [get_ports m_exc_tready] \
    [get_ports {m_exc_tvalid m_exc_tdata[*]}]

# APB (pclk)
set_port_budget $apb $apb_budget \
    [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*]}] \
    [get_ports {prdata[*] pready pslverr}]

# Scan chains 0 to 14 (clk) and chain 15 (pclk)
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_port_budget $core $test_budget [get_ports $core_scan_in] [get_ports $core_scan_out]
set_port_budget $apb  $test_budget [get_ports {scan_in[15]}] [get_ports {scan_out[15]}]

# Test controls
set_port_budget $core $test_budget [get_ports {test_mode scan_en}] {}

# scan_en also enables the pclk flops of chain 15, so the shift mode gives it the same budget against pclk
if {$sdc_mode eq "shift"} {
    set_input_delay {*}$apb -max $test_budget -add_delay [get_ports scan_en]
    set_input_delay {*}$apb -min 0            -add_delay [get_ports scan_en]
}

if {$sdc_mode eq "layout"} {
    # The layout leaves the scan enables of chain 15 to the shift mode, which times scan_en into them against pclk. Their
    # hold keeps more than 140 ps at FF without repair, because the scan-enable tree is far deeper than the pclk tree.
    set_false_path -from [get_ports scan_en] -to [get_clocks pclk]
    # scan_en is held in the functional mode and switches only at the shift mode's 10 ns clock, whose sign-off times its
    # setup into both clocks. The layout keeps its hold checks alone, so that repair does not spend setup on it at the core period.
    set_false_path -setup -from [get_ports scan_en]
    # The respin's grant limit drives each merge's head_first net from a spare flop and gate instead of the queue's head_valid
    # register, which costs 104 to 132 ps at SS. The layout keeps 140 ps of setup slack on every path through the net for them.
    set_max_delay [expr {$clk_period - 140}] -through [get_nets *u_merge.head_first]
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# rst_n and presetn are asynchronous to both clocks and each enters a two-stage synchronizer, so only their delay to it is bounded
set_max_delay $async_bound -ignore_clock_latency -from [get_ports {rst_n presetn}]
# An asynchronous input has no hold relation to the clock that samples it
set_false_path -hold -from [get_ports {rst_n presetn}]

# ----------------------------------------------------------------------------
# clk and pclk crossings
# ----------------------------------------------------------------------------
# Crossing ends. In the shift mode scan_en has a delay against each clock, and its paths to the other clock's scan
# enables are timed for setup at the shift clock, so there the bounds start at the pclk registers and end at the pclk
# registers' inputs other than their scan enables. The other modes hold scan_en or cut its setup, and bound whole clocks.
if {$sdc_mode eq "shift"} {
    set scan_enables {}
    foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only -flat] {
        dict set scan_enables [get_full_name $pin] 1
    }
    set pclk_starts [all_registers -clock pclk]
    set pclk_ends   {}
    foreach pin [all_registers -clock pclk -data_pins] {
        if {![dict exists $scan_enables [get_full_name $pin]]} { lappend pclk_ends $pin }
    }
} else {
    set pclk_starts [get_clocks pclk]
    set pclk_ends   [get_clocks pclk]
}

# Configuration accesses cross between the unrelated clocks. The request, the notice's taken flag and the restart enter clk through
# two-stage synchronizers, and the access fields are held stable from the request's rise. One core period bounds these paths, so the fields settle before the request is seen.
set_max_delay $async_bound -ignore_clock_latency -from $pclk_starts -to [get_clocks clk]
# The acknowledge, the core reset copy, the reset notice and the restart's echo enter pclk through two-stage synchronizers. The read data and error are held in clk,
# through a core reset too, from the acknowledge's rise until the next request, the error bit changing only at the acknowledge's
# fall, and pclk takes them once it sees that fall. The same bound of one core period applies.
set_max_delay $async_bound -ignore_clock_latency -from [get_clocks clk] -to $pclk_ends
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Unrelated clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
