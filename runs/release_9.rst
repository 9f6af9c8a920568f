=====================================================================
Run release_9: release sign-off of release 1.6
=====================================================================

The layouts are those of runs/release_8.rst, byte for byte: release 1.5
with the APB crossing mended (runs/crossing_2.rst), the ``head_pop``
drivers sized for the respin's load and the ECO's hold branch step leaving
held cells out. release_8 failed on gatesim and record. This record gives
the two testbench faults behind the gatesim failure, the recording of the
figures, and the release run that signed the layouts off.

Gatesim failure of release_8
============================

The sign-off's gatesim check runs the bench on the synthesized and the
routed netlist in Verilator, from three random start states and from all
ones. Two faults of the bench made runs of the synthesized netlist fail:

* **Start-up inside the power-up window.** At power-up a core reset meets
  an APB reset, so the interface (First transfer after a reset) allows an
  access to be refused until eight pclk and twelve clk cycles after the APB
  side leaves reset, which is three pclk edges after ``presetn`` rises. The
  bench began its first access about five pclk cycles after ``presetn``
  rose, and latency, table_writes, apb_reset and short_core_reset were
  refused there (``read of 0010 ended with pslverr`` at 175.137 ns).
  bee9cd0 makes the first access wait 3 + 8 pclk edges and then 20 clk
  edges.
* **A bus change sampled at the edge that made it.** With bee9cd0 a
  ``signoff run --only gatesim`` of the base passed latency, table_writes
  and apb_reset and still failed short_core_reset from every start state::

      ERROR 42345.137 ns cycle 57223: access in the first cycle after a short
        core reset at 75900 ps ended with pslverr

  Five PARAM reads failed, each begun right after a WDATA1 write whose
  acknowledge had fallen before a four-cycle core reset met it. With
  ``+trace_apb``, the same netlist in the simulator (Poppy, random start
  state) performed these reads with one wait state, as the RTL does, while
  Verilator refused them one edge earlier. The sign-off's flattened netlist
  gives the flops ``pclk`` through a continuous assignment, so Verilator
  lets them sample a change that the bench makes at a pclk edge already at
  that edge: the design saw each access begin one cycle early, before the
  take of the reset's notice. bed8838 has the bench's APB master drive the
  bus 0.1 ns after the edge, as a master's flops would. The next
  ``signoff run --only gatesim`` of the base passed 22 of 22 items (all 44
  runs of the synthesized netlist and the 44 of the routed one), 1,368 s
  with eight jobs.

The eleven listed runs pass on the RTL in the simulator with both changes,
and bed8838 changes no edge at which the RTL samples the bus.

Recording
=========

runs/signoff.csv was recorded on the working build of bed8838, whose
routed DEFs are those of release_8, by ``signoff run --record --only
bench,size,placement,routing,power,parasitics,corners,slack,sdc,constrained,exceptions``
for each of the six configurations, two at a time with seven jobs each
(23:10 to 00:04). These eleven checks give every recorded figure, all 18
of each base configuration and all 19 of each respin one, and every one of
them passed; each configuration's rows equal its run's figures. Commit
49bc204. The figures that moved against release 1.5's recording:

=========================  ===============  ===============
Figure (base, 740 ps)      release 1.5      release 1.6
=========================  ===============  ===============
Setup slack at SS          +61.0 ps         +70.6 ps
Hold slack at FF           +4.3 ps          +4.9 ps
Synthesized cells          55,926           55,787
Cell area                  11,684.1 um2     11,633.6 um2
Wire length                828,643 um       820,221 um
Timed endpoints            104,400          104,347
Excepted endpoints         21,046           21,031
Traffic start (bench)      4,567 ns         4,647 ns
=========================  ===============  ===============

The traffic window moves 80 ns later with the start-up wait of bee9cd0.

Run
===

A clean clone of commit 49bc204, with build/ linked to an empty folder,
ran plain ``make signoff``, whose ``SIGNOFF_FLAGS`` default to
``--release``, on a machine of 15 cores and 47 GB. CI ran beside it for its
first 22 minutes. The run began at 00:05 and ended at 02:46, 161 minutes, with exit 0:

====================================  ===========  =======
Phase                                 From         Minutes
====================================  ===========  =======
Synthesis, base layout, both respins  00:05        7
Sign-off, base at both grades         00:12        45
Sign-off, respin1 at both grades      00:57        48
Sign-off, respin at both grades       01:45        43
Own checks and views of all three     02:28        18
====================================  ===========  =======

The gate-level runs bound each pair: gatesim took 2,543 to 2,721 s, and
2,467 s in release_8, against 28 to 32 minutes in release_7. The cause of
the longer runs was not traced. The routed DEF of each layout is byte for byte
that of release_8 and of the recording:

=======  ================================================================
Layout   SHA-256 of 6_final.def
=======  ================================================================
base     58c7034c28345c6a0267004187618bcafc689d1f7614bc82810547fc2adb74be
respin1  8fdde53ac3eb99d0c307b8ebea9c2e197137d6a21e1431197991161d79a27c31
respin   f100f72869eee7076aabd19fce167c062cb360bc910a4de309df7f5c7c3376c0
=======  ================================================================

Sign-off
========

The sign-off command gave SIGNOFF PASS for all six configurations with
``--release``, and each run's record check passed against runs/signoff.csv
(20 of 20 items for the base at each grade, 21 of 21 for each respin
revision)::

    SIGNOFF PASS gelada_rru: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_1450: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin1_1450: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin_1450: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  gatesim      22 of 22 items passed, 2543 s            (gelada_rru)
    PASS  record       20 of 20 items passed, 0 s               (gelada_rru)

``lock`` is not applicable in a clone outside the project's working
folder, where the locked limits are not beside it; in the working tree of
the same commit the sign-off command's lock comparison gives ``LOCK PASS``
(0 of 38 locked files missing or changed, 0 pending rows). The main
figures:

=======================  ======  ===========  =======  ==========  =============  ===============
Configuration            Period  Setup at SS  Hold     Power (TT)  Clock network  IR, VDD / VSS
=======================  ======  ===========  =======  ==========  =============  ===============
gelada_rru               740 ps  +70.6 ps     +4.9 ps  222.99 mW   16.06 mW       2.24 / 2.33%
gelada_rru_1450          689 ps  +19.6 ps     +4.9 ps  239.14 mW   17.22 mW       2.40 / 2.49%
gelada_rru_respin1       740 ps  +70.1 ps     +4.9 ps  223.00 mW   16.06 mW       2.24 / 2.33%
gelada_rru_respin1_1450  689 ps  +19.1 ps     +4.9 ps  239.18 mW   17.22 mW       2.40 / 2.50%
gelada_rru_respin        740 ps  +70.3 ps     +4.9 ps  223.00 mW   16.06 mW       2.24 / 2.33%
gelada_rru_respin_1450   689 ps  +19.3 ps     +4.9 ps  239.18 mW   17.22 mW       2.40 / 2.50%
=======================  ======  ===========  =======  ==========  =============  ===============

Hold is worst at FF (+4.9 ps), +10.1 ps at TT and +19.7 ps at SS. The
sign-off clock latency is 308 ps with 32.8 ps of skew; the port registers
stand within 11.0 ps of the mean arrival at SS in the func mode and within
17.4 ps in the shift mode, where every scan flop captures ``scan_in``.
55,787 cells were synthesized for the base and 66,473 placed, at 64.6% of
the core.

Own checks
==========

On all three layouts: floorplan (63.5% placed), cells (64.6% of the core,
SLVT 7,389 of 66,473 logic cells, 11.1%; 832 spare cells), clock (SS
327/52 ps, FF 211/38 ps, TT 253/42 ps over 18,759 flop and 29 macro clock
pins), scan shift through all 16 chains (18,864 flops), the four-state
reset check on the RTL and the routed netlists, and hold at every input
(worst +7.98, +9.13 and +9.13 ps for base, respin1 and respin,
``scan_in[7]`` at FF in func without a driver; the request ports +9.78 ps
in the base). In the shift mode ``scan_en`` keeps +98.3 ps into the scan
enables of the core and +176.5 ps into those of chain 15 at FF without
drivers.

For each respin revision: the layer XOR against the base (no difference on
40 layers), the spare-cell map, the proofs of the spare gates with their
planted faults (each planted fault ends the proof with an error, as the
check requires), the three-job equivalence with the patched RTL, and the
grant bench::

    PASS  grant_boundary: 0 errors, queue peaks 11 and 11
    PASS  respin: 0 errors, queue peaks 11 and 11
    PASS  blackhole: 0 errors, queue peaks 2 and 1

The views of the three layouts were written and passed their file checks,
the timing models' port check and the grade check::

    PASS  views model: base: 7344 figures at SS, TT and FF within the bar, 12 listed by port
    PASS  views model: respin1: 7344 figures at SS, TT and FF within the bar, 12 listed by port
    PASS  views model: respin: 7344 figures at SS, TT and FF within the bar, 12 listed by port

Each model written again under the 1.45 GHz constraints equals the one
written under the 1.35 GHz constraints at every corner, 4,517 pin groups
and tables. The SS model of the base
gives 501.0 ps from ``clk`` to ``m_res_tvalid`` with 316.0 ps of clock
insertion.

``head_first`` was measured with scripts/respin_slack.tcl on the
recording's databases, which are this run's byte for byte. At 689 ps the
base keeps +181.7 / +186.7 ps (pipe 0 / pipe 1; +232.7 / +237.7 ps at
740 ps), respin1 +79.5 / +89.0 ps and respin +80.5 / +89.1 ps.

Not run
=======

No gate-level run covers a core clock slower than half the pclk frequency,
and the handshake of the APB crossing has no formal proof
(runs/crossing_2.rst). Whether the sign-off's gate-level runs of the
synthesized netlist sample the stream ports one cycle early, as they did
the APB bus before bed8838, was not traced; those runs pass.
