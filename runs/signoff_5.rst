======================================================
Run signoff_5: whole sign-off of the base, clean build
======================================================

A clean checkout of commit df3b642, with build/ linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``: synthesis, the layout from floorplan to
GDS with the routed-layout repair, the respin's tree, synthesis and metal change,
the sign-off command on both configurations, and the project's own checks on
both layouts. This record is the base's part. The respin's is
runs/respin_1.rst.

The sign-off command gave SIGNOFF PASS for gelada_rru, with every check passing
and nothing pending:

::

    SIGNOFF PASS gelada_rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check was not applicable because the run wrote its figures to
runs/signoff.csv. The main figures are listed below.

===============================  ======================================
Figure                           Value
===============================  ======================================
Setup slack, func SS             +13.6 ps (port m_res_tready to u_encap)
Hold slack, func FF              +6.3 ps
Clock latency, SS                327 ps
Clock skew                       30.7 ps
Clock slew at TT                 39.7 ps
Port skew, clk                   13.9 ps
IR drop VDD / VSS                2.80% / 2.64%
Power on the workload (TT)       228.2 mW, of which macros 163.7 mW
Synthesized cells                55,943
Placed cells                     72,736
Cell area                        12,095 um2
Utilization                      65.4%
Router and DRC violations        0 and 0
Coverage, lines and branches     100% and 100%
Mutants caught, all and control  100% and 100%
Requests per 1,000 cycles        974 and 960
===============================  ======================================

Against signoff_4 (layout of 986837d), setup at SS went from -1.0 to +13.6 ps
and hold at FF from +11.0 to +6.3 ps. The layout holds 10,116 fewer cells
(82,852 to 72,736) and 831 um2 less cell area, power fell from 228.5 to
228.2 mW and the IR drop on VDD from 2.84 to 2.80%. The clock latency rose from
303 to 327 ps with the narrower head band and the memory heads' delay cells,
within the 380 ps budget, and the skew fell from 35.5 to 30.7 ps.

The flow's own final report read +15.5 ps setup at SS and +6.4 ps hold at FF on
the same layout. The routed-layout repair inserted 171 hold buffers and routed
491 nets again. The layout carries 5,714 hold buffers (runs/hold_1.rst).

The own checks that ``make signoff`` ran on the base (floorplan and
utilization, cells and SLVT share, clock insertion and skew at every corner,
scan shift through all 16 chains, and the four-state reset check on the RTL and
the routed netlist) are given with the respin's in runs/respin_1.rst.
