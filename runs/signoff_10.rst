=====================================================================
Run signoff_10: record build of the mended RTL, six configurations
=====================================================================

A clean clone of 5216542, with build/ linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record`` from 04:56 to 07:18, on the RTL
with the trie position and the APB crossing mended (runs/crossing_1.rst),
``scan_en`` timed in the shift mode (runs/scan_enable_1.rst), the side slew
in the views' model check (runs/model_check_3.rst) and the hold cell on
short inputs in the ECO. The figures are in runs/signoff.csv.

Results
=======

Every configuration gave SIGNOFF PASS::

    SIGNOFF PASS gelada_rru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_1450: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin1_1450: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin_1450: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The main figures are set beside those of the release 1.4 layout (runs/release_6.rst) below.
``head_first`` comes from scripts/respin_slack.tcl on each sign-off run's database at SS.

==========================================  ==================  ==================
Figure                                      release 1.4 layout  this build
==========================================  ==================  ==================
Synthesized cells                           56,097              55,926
Placed cells                                67,572              67,127
Cell area (um2)                             11,671              11,684
SLVT share                                  10.6%               13.6%
Setup at SS, 740 / 689 ps                   +70.1 / +19.1 ps    +61.0 / +10.0 ps
Setup, respin1, 740 / 689 ps                +69.3 / +18.3 ps    +60.9 / +9.9 ps
Setup, respin, 740 / 689 ps                 +69.0 / +18.0 ps    +60.0 / +9.0 ps
Hold at FF                                  +4.9 ps             +4.3 ps
Power at TT, 740 / 689 ps                   224.2 / 240.4 mW    223.0 / 239.1 mW
Clock network power, 740 / 689 ps           16.7 / 17.9 mW      16.1 / 17.2 mW
IR drop, 740 / 689 ps                       2.01 / 2.17%        2.01 / 2.16%
Insertion and skew at SS, own script        335 / 52.2 ps       329 / 53 ps
``head_first`` at 689 ps, base              +184.3 / +183.1 ps  +174.3 / +176.4 ps
``head_first`` at 689 ps, respin1           +138.7 / +135.7 ps  +67.9 / +82.9 ps
``head_first`` at 689 ps, respin            +140.1 / +135.6 ps  +73.1 / +82.1 ps
Worst input hold, FF without drivers        +8.16 ps            +10.53 ps
==========================================  ==================  ==================

The layout is a new run of the flow, so its placement differs from release 1.4 throughout. The
lower setup slack at 689 ps is spread over the trie levels and the merge, which the layout mode
closes with its margins. The base keeps the 140 ps through each merge's ``head_first`` that the
layout mode reserves for the first respin change, and both revisions sign off at 689 ps with the
slack that they keep through the net.

Own checks
==========

The floorplan, cells, clock, scan shift, four-state reset, input hold, layer XOR (no difference on
40 layers), spare-cell map, proofs of the spare gates with their faults, and the equivalence of
each revision with its patched RTL passed on the three layouts. The respin grant bench failed in
both revisions::

    ERROR 6983.010 ns cycle 9437: pipe 0: the queue was never full at the limit
    FAIL  grant_boundary: 3 errors, queue peaks 11 and 11

Its full-queue loops need two WCMD commands eleven core cycles apart. An APB access now ends only
once its handshake is back to zero, so with pclk at the core period the commands no longer come
that close. With pclk at half the core period for those loops (140fb3c) the queue is full at the
limit in loops 5 and 6 of each pipe, and grant_boundary, respin and grant_limit pass on the
simulator in the respin1 tree of this build. The patch changes the grant bench alone, so no layout
or sign-off figure moves; the own checks were not run again on it.

The hand-off views were written for the three layouts by the same run, and their model and grade
checks passed on each::

    PASS  views model: base: 7344 figures at SS, TT and FF within the bar, 12 listed by port
    PASS  views model: respin1: 7344 figures at SS, TT and FF within the bar, 12 listed by port
    PASS  views model: respin: 7344 figures at SS, TT and FF within the bar, 12 listed by port

So ``make signoff`` ended with exit 2, at the grant bench alone.

CI
==

``.ci/run`` on another clean clone of 5216542 with an empty HOME, started while the record build
ran its own checks, ended with ``ci: 9 passed, 0 failed`` in about 19 minutes.

What was not run
================

The release sign-off, plain ``make signoff`` on a clean clone checking these figures, was not run.
The record build took 2 h 21 min: each pair of sign-off runs took about 41 minutes, of
which the gate-level runs took 34, most of them in the combined bench run of the new tests.
