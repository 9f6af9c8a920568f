====================================================================
Run release_6: recording and release sign-off of release 1.4
====================================================================

Release 1.4 takes back the hold buffers and clock power of release 1.3 by
the changes of runs/hold_2.rst: the hold trim, the per-memory clock rule,
the check of every clock head on the extracted layout and the segment delay
cells. RTL, constraints, floorplan, pins, macros, grid, scan chains and
spares are those of release 1.3. Two builds of the same inputs signed it
off, on a machine of 15 cores and 47 GB under Debian 13, with the tool
versions of tools/README.rst.

Recording
=========

The build tree of commit 9ba2853 ran ``make signoff
SIGNOFF_FLAGS=--record``: synthesis, the base layout, both respin
revisions, the sign-off command on the six configurations two at a time,
the own checks of the three layouts and their views. The runs wrote their
figures to runs/signoff.csv, which 45f20ad commits. The pairs ran from
16:17 to 16:45 (base), 16:45 to 17:12 (respin1) and 17:12 to 17:41
(respin)::

    SIGNOFF PASS gelada_rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_1450: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin1_1450: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin_1450: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each run wrote its figures to runs/signoff.csv in place of release 1.3's
(``N/A record ... written to runs/signoff.csv, not compared``). The main
figures:

=======================  ======  ===========  =======  ==========  =============
Configuration            Period  Setup at SS  Hold     Power (TT)  Clock network
=======================  ======  ===========  =======  ==========  =============
gelada_rru               740 ps  +70.1 ps     +4.9 ps  224.17 mW   16.72 mW
gelada_rru_1450          689 ps  +19.1 ps     +4.9 ps  240.39 mW   17.93 mW
gelada_rru_respin1       740 ps  +69.3 ps     +4.9 ps  224.19 mW   16.72 mW
gelada_rru_respin1_1450  689 ps  +18.3 ps     +4.9 ps  240.40 mW   17.93 mW
gelada_rru_respin        740 ps  +69.0 ps     +4.9 ps  224.20 mW   16.72 mW
gelada_rru_respin_1450   689 ps  +18.0 ps     +4.9 ps  240.41 mW   17.93 mW
=======================  ======  ===========  =======  ==========  =============

The routed DEF files of this build:

=======  ================================================================
Layout   SHA-256 of 6_final.def
=======  ================================================================
base     ce90530d6c441400d583857c6cd89215ed20c2aeb8a72d3cf2a851f63d67a675
respin1  03eb2ce96c758b45f0c1abb1a313aaeb0ae6c1183d35e1222a3cd6e5c98a1e4f
respin   58925f0b0a49445826c254881d20b8d3e6faa82a265aca3606ad5bd4fefcbde4
=======  ================================================================

The base DEF is byte for byte that of layout h4 of runs/hold_2.rst. The own
checks of the three layouts passed: floorplan, cells (64.7% of the core,
SLVT 7,130 of 67,572 logic cells, 10.6%), clock (SS 335/52 ps, FF 215/38 ps,
TT 258/40 ps over 18,761 flop and 29 macro clock pins), scan shift through
all 16 chains, the four-state reset check on the RTL and the routed
netlists, hold at every input (worst +8.16, +7.92 and +8.82 ps without
drivers for base, respin1 and respin, ``scan_in[7]`` at FF), the layer XOR
of each revision (no difference on 40 layers), the spare-cell maps, the
grant bench, the proofs of the spare gates with their planted
faults and the three-job equivalence of each revision.

The views of the base were written and passed their file checks, then the
timing models' port check failed::

    FAIL  views model: ss setup m_exc_tready rise: model -26.85 ps, flat -27.59 ps, difference +0.74 ps beyond 0.50 ps
    FAIL  views model: tt setup m_exc_tready rise: model -36.82 ps, flat -37.40 ps, difference +0.58 ps beyond 0.50 ps
    FAIL  views model: m_res_tready setup: listed, but within the bar at every corner
    FAIL  views model: 3 checks failed for base

respin1 gave the same three lines, and ``make signoff`` stopped there with
exit 2. ``m_res_tready`` had been listed for the full adder's output arc on
release 1.3 (runs/model_check_2.rst); its FF figure now agrees within the
bar, and b0de0e8 takes the listing off. With it off, the check was run again
on the views of all three layouts in the same build, and each failed on the
two ``m_exc_tready`` lines alone (respin +0.74 and +0.58 ps). The grade
check passed on all three: each model written again under the 1.45 GHz
constraints equals the committed one, 4,517 pin groups and tables at each
corner.

Every other input's setup and hold in the models lies within 0.05 ps of the
flat block at every corner. The flat session's worst path from
``m_exc_tready`` at SS runs through the input buffer, five gates and a hold
buffer (``hold14904``, BUFx4) into ``u_exc_out.valid`` with 84.4 ps of
slack at 740 ps. Why the models differ on this pin was not traced.

Release
=======

A clean clone of commit 45f20ad, with build/ linked to an empty folder, ran
plain ``make signoff``, whose ``SIGNOFF_FLAGS`` default to ``--release``.
45f20ad holds the build inputs of the recording with the recorded
runs/signoff.csv. The run began at 17:41 and ended at 19:29, 107.8 minutes (6,467 s),
with exit code 2. The recording build's own checks and views, and the views
checks of its respin layouts, ran beside the release run's first hour.

The routed DEF files are byte for byte those of the recording build. The
sign-off command gave SIGNOFF PASS for all six configurations with
``--release``, and each run's record check passed against runs/signoff.csv::

    SIGNOFF PASS gelada_rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_1450: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin1_1450: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin_1450: 30 passed; not applicable: antenna, rebuilt, levels, faults

The record checks passed, ``20 of 20 items`` for the base at each grade
and ``21 of 21`` for each respin revision, with setup, hold and power equal
to the recording's (+70.1 / +19.1 ps, +4.9 ps and 224.17 / 240.39 mW for
the base).

The own checks of the three layouts passed as in the recording build, with
the same figures: floorplan, cells, clock, scan shift, the reset checks,
input hold (worst +8.16, +7.92 and +8.82 ps), the layer XOR and spare-cell
map of each revision, the grant bench, the spare-gate proofs with their
planted faults and the respin equivalence. The views of the base and
respin1 were written and passed their file checks, and the timing models'
port check failed on each with the three lines of the recording (this
commit's exceptions file still listed ``m_res_tready``). ``make views``
stops at that check, so the views of respin were not written in this run
and the grade checks did not run in it.

Release 1.3 beside release 1.4
==============================

The table sets the two releases side by side at both grades. Release 1.3's
sign-off figures are those of runs/signoff_9.rst and runs/respin_6.rst.
Cells, hold buffers and clock cells come from scripts/cell_origin.py and
flow/hold_report.tcl, the clock capacitance from
scripts/clock_capacitance.py on the flow's extraction of each layout,
insertion and skew over flops and macro pins from scripts/clock_report.tcl,
``head_first`` from scripts/respin_slack.tcl on each sign-off run's database
at SS, and the rest from the sign-off command. Where one figure serves both
grades it stands in the 740 ps column.

===========================================  ===============  ===============  ===============  ===============
Figure                                       1.3, 740 ps      1.3, 689 ps      1.4, 740 ps      1.4, 689 ps
===========================================  ===============  ===============  ===============  ===============
Synthesized cells                            56,097                            56,097
Placed cells                                 69,841                            67,572
Cell area (um2)                              11,859                            11,671
Utilization of the final layout              65.0%                             64.7%
SLVT share of logic cells                    13.3%                             10.6%
Hold buffers                                 2,998                             1,870
Of them: memory inputs                       1,292                             707
Of them: register to register, other head    1,167                             683
Of them: input ports                         485                               449
Of them: behind logic                        34                                15
Of them: scan links                          20                                16
Clock tree cells                             3,770                             3,137
Of them: balancing delay cells               2,231                             1,598
clk capacitance: trunk, feed and ribs (pF)   0.601                             0.561
clk capacitance: head inputs (pF)            4.529                             4.412
clk capacitance: balancing delay cells (pF)  0.580                             0.339
clk capacitance: leaf nets (pF)              15.883                            15.851
clk capacitance: all (pF)                    21.592                            21.163
Setup WNS, SS (ps)                           +61.0            +10.0            +70.1            +19.1
Setup WNS, TT (ps)                           +144.9           +93.9            +146.3           +95.3
Setup WNS, FF (ps)                           +185.3           +134.3           +183.6           +132.6
Hold WNS, SS (ps)                            +15.7                             +20.6
Hold WNS, TT (ps)                            +9.5                              +10.7
Hold WNS, FF (ps)                            +4.0                              +4.9
Power, TT on the workload (mW)               226.0            242.3            224.2            240.4
Macros (mW)                                  163.7            175.6            163.7            175.6
Clock network (mW)                           17.9             19.2             16.7             17.9
Sequential (mW)                              29.7             31.8             29.6             31.7
Combinational (mW)                           14.7             15.7             14.1             15.1
Leakage (mW)                                 3.3              3.3              3.3              3.3
IR drop, VDD / VSS (%)                       2.03 / 2.11      2.17 / 2.27      2.01 / 2.00      2.17 / 2.16
Insertion and skew, SS (ps)                  334 / 54.2                        335 / 52.2
Insertion and skew, FF (ps)                  216 / 36                          215 / 38
Insertion and skew, TT (ps)                  259 / 42                          258 / 40
Sign-off clock latency and skew (ps)         317 / 30.0                        316 / 34.5
head_first, base, pipe 0 / 1 (ps)            +226.7 / +222.6  +175.7 / +171.6  +235.3 / +234.1  +184.3 / +183.1
head_first, respin1, pipe 0 / 1 (ps)         +179.7 / +166.2  +128.7 / +115.2  +189.7 / +186.7  +138.7 / +135.7
head_first, respin, pipe 0 / 1 (ps)          +179.6 / +164.9  +128.6 / +113.9  +191.1 / +186.6  +140.1 / +135.6
===========================================  ===============  ===============  ===============  ===============

The base keeps at least 140 ps through each merge's ``head_first`` at
689 ps (+184.3 and +183.1 ps), and the first change leaves more than in
release 1.3. The clock network takes 1.2 mW less at 740 ps and 1.3 mW less
at 689 ps, most of it in the 633 fewer delay cells. The SLVT share fell
from 13.3% to 10.6%. Which repair step chose fewer SLVT cells was not
traced.

Not checked
===========

The clock capacitance uses the flow's extraction, not sign-off's, for both
releases, so that the two are read alike. The respin revisions' insertion
and skew and their hold buffers are not listed apart, since the metal
change adds no clock cell and no hold buffer.
