=====================================================================
Run release_8: release sign-off of the mended APB crossing
=====================================================================

The layouts are those of the mended APB crossing (runs/crossing_2.rst):
release 1.5 with the crossing's notice made a toggle and the restart after
an APB reset, the ``head_pop`` drivers sized for the respin's load, and the
ECO's hold branch step leaving held cells out. The run did not sign them
off.

Run
===

A clean clone of commit e164519, with build/ linked to an empty folder,
ran plain ``make signoff``, whose ``SIGNOFF_FLAGS`` default to
``--release``, on a machine of 15 cores and 47 GB. It began at 18:08.
Synthesis, the base layout and both respin revisions took 8 minutes, the
sign-off of the base at both grades 39 minutes (18:16 to 18:55), and that
of respin1 at 740 ps 49 minutes beside CI (18:55 to 19:44). The run was
stopped with the session after that, so respin1 at 689 ps, respin at both
grades, the own checks and the views of this build were not completed.

The routed DEF of each layout is byte for byte that of the working build
whose slack runs runs/crossing_2.rst gives:

=======  ================================================================
Layout   SHA-256 of 6_final.def
=======  ================================================================
base     58c7034c28345c6a0267004187618bcafc689d1f7614bc82810547fc2adb74be
respin1  8fdde53ac3eb99d0c307b8ebea9c2e197137d6a21e1431197991161d79a27c31
respin   f100f72869eee7076aabd19fce167c062cb360bc910a4de309df7f5c7c3376c0
=======  ================================================================

Sign-off
========

Both configurations of the base failed on two checks and passed the 26
others, and respin1 at 740 ps failed on the same two and passed 27, frozen
included::

    SIGNOFF FAIL gelada_rru (not signed off): 26 passed; failed: gatesim, record; ...
    SIGNOFF FAIL gelada_rru_1450 (not signed off): 26 passed; failed: gatesim, record; ...
    SIGNOFF FAIL gelada_rru_respin1 (not signed off): 27 passed; failed: gatesim, record; ...
    FAIL  gatesim      18 of 22 items passed, 2467 s
        fail synth/test=latency: fails from seed1, seed2, seed3, ones: BENCH FAIL, after:
          ERROR 175.137 ns cycle 237: read of 0010 ended with pslverr
        fail synth/test=table_writes, synth/test=apb_reset, synth/test=short_core_reset: the same
          error at 175.137 ns
    FAIL  record       19 of 20 items passed, 0 s
        fail excepted_endpoints: 21031, recorded as 21046 (within 0.02)

The four failing gate-level runs are those of the synthesized netlist whose
first APB access after power-up ends at 175 ns. At power-up
a core reset meets an APB reset, so the notice can be taken only after the
restart handshake, which ends three to four pclk cycles after the APB side
leaves reset. The access begins about then. In the gate-level simulation
of the synthesized netlist, whose flops take the bench's clocks directly,
the bench's APB signals are sampled one pclk edge sooner than in the RTL and
routed-netlist runs, so the access starts before the take and is refused.
The same runs pass on the RTL (bench) and on the routed netlist, and
latency passes on the synthesized netlist in the simulator from a random
start state. With the bench's start-up wait shortened by one pclk cycle
(``u_apb.idle(3)`` for ``idle(4)``, in a copy outside the tree), latency
fails in the simulator with the same error at 165.137 ns on the mended RTL
and on the synthesized netlist, and passes on the RTL of release 1.5. The
refusal comes from the longer window, not from the netlist. The interface allows this refusal
(eight pclk and twelve clk cycles after the APB side leaves reset), but the
bench's start-up does not wait for it, and a shorter window at power-up is
what a user of the block expects. The next step is to end the restart
handshake within a long APB reset, or else to make the bench wait for the
window. The record check needs the figures recorded again in either case.

The main figures:

=======================  ======  ===========  =======  ==========  =============  ===============
Configuration            Period  Setup at SS  Hold     Power (TT)  Clock network  IR drop, VDD
=======================  ======  ===========  =======  ==========  =============  ===============
gelada_rru               740 ps  +70.6 ps     +4.9 ps  222.99 mW   16.06 mW       2.33%
gelada_rru_1450          689 ps  +19.6 ps     +4.9 ps  239.14 mW   17.22 mW       2.49%
gelada_rru_respin1       740 ps  +70.1 ps     +4.9 ps  223.02 mW   16.06 mW       2.33%
=======================  ======  ===========  =======  ==========  =============  ===============

Hold is worst at FF (+4.9 ps), +10.1 ps at TT and +19.7 ps at SS. The clock
latency is 308 ps with 32.8 ps of skew, and every scan flop stands within
17.4 ps of the mean arrival in the shift mode. 55,787 cells were
synthesized and 66,473 placed, at 64.6% of the core.

Not run
=======

respin1 at 689 ps, respin at both grades, the own checks and the hand-off
views of this build. CI ran beside it on a clean clone of 7a4d3d0 with an empty HOME
and passed (``ci: 9 passed, 0 failed``); it has no gate-level runs.
