====================================
Run signoff_1: first layout sign-off
====================================

The sign-off command ran every layout, logic and timing check on a copy of
the routed layout of run route_1 (RTL of commit 6917027 with a ten-entry
recirculation queue). The function checks (bench, mutants, coverage) ran
separately on the sources. It took 49 minutes on a loaded machine.

Nineteen checks passed, among them gatesim, equiv, rtl, crossings, placement,
macros, grid, routing (no router violation), drc, lvs, slack, clocks,
electrical, sdc, constrained and exceptions. The main figures are listed
below.

===============================  ===================
Figure                           Value
===============================  ===================
Setup slack, func SS             +11.0 ps
Hold slack, func FF              +7.7 ps
Clock latency, SS                306 ps
Clock skew                       47.8 ps
Clock slew at TT                 46.4 ps
Port skew, clk at SS             17.2 ps
Utilization                      66.1%
Die                              340.25 x 186.30 um
Router violations                0
DRC violations                   0
===============================  ===================

The worst setup path runs from ``m_res_tready`` to the retirement credit
counter (``u_encap.credits``), 11 ps inside the 370 ps budget.

Four checks failed, none of them in the layout.

* structure: 20 constant outputs (reserved bits of the output words and bit
  3 of the reason code) and 9 unread inputs (reserved request bits and
  ``paddr[1:0]``). They are now listed with reasons.
* power and ir: the workload run loads its tables with a 2 ns pclk, which
  the power check refuses. Power is now taken over the traffic window, which
  the bench marks with two figures, with pclk at 10 ns.
* goals: the bench was not part of this run, so its figures were missing.
