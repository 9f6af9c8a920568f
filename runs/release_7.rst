=====================================================================
Run release_7: release sign-off of release 1.5
=====================================================================

Release 1.5 is the layout of runs/signoff_10.rst: the release 1.4 flow
with the trie key position and the APB crossing mended
(runs/crossing_1.rst), ``scan_en`` timed in the shift mode
(runs/scan_enable_1.rst), the side slew in the views' model check
(runs/model_check_3.rst), the hold cell on short inputs in the ECO, and the
respin grant bench with pclk at half the core period for its full-queue
loops (140fb3c). Release 1.4 (runs/release_6.rst) was never marked.

Run
===

A clean clone of commit 072bb8f, with build/ linked to an empty folder,
ran plain ``make signoff``, whose ``SIGNOFF_FLAGS`` default to
``--release``, on a machine of 15 cores and 47 GB. 072bb8f holds the
build inputs of 5216542, the recording of runs/signoff_10.rst, with the
grant bench patch of 140fb3c and runs/signoff.csv as recorded there. The
run began at 07:47 and ended at 09:47, 120 minutes, with no error:

====================================  ===========  =======
Phase                                 From         Minutes
====================================  ===========  =======
Synthesis, base layout, both respins  07:47        6
Sign-off, base at both grades         07:53        32
Sign-off, respin1 at both grades      08:25        32
Sign-off, respin at both grades       08:57        32
Own checks and views of all three     09:29        18
====================================  ===========  =======

The routed DEF, ODB and netlist of each layout are byte for byte those of
the recording build of runs/signoff_10.rst:

=======  ================================================================
Layout   SHA-256 of 6_final.def
=======  ================================================================
base     7230dbbac69196162497ac0c16aebd44ef29c38eb345ecc19e3d2262f1ff6aff
respin1  37066118d640af6abaf1031d12da3e0b0446947922f2f3ee283625d44510bbc4
respin   774b9214e9d9db4f5a8a5459b688b1855ecd7dbd3372ac4116d5a043b21702ff
=======  ================================================================

The GDS files differ from the recording's in their date stamps alone
(their layer XOR against the base is part of the own checks below).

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

``lock`` is not applicable in a clone outside the project's working
folder, where the locked limits are not beside it; in the working tree of
the same commit the sign-off command's lock comparison gives ``LOCK PASS``
(0 of 38 locked files missing or changed, 0 pending rows). The main
figures, the same as the recording's to the last digit reported:

=======================  ======  ===========  =======  ==========  =============  ===============
Configuration            Period  Setup at SS  Hold     Power (TT)  Clock network  IR, VDD / VSS
=======================  ======  ===========  =======  ==========  =============  ===============
gelada_rru               740 ps  +61.0 ps     +4.3 ps  222.97 mW   16.07 mW       2.01 / 1.91%
gelada_rru_1450          689 ps  +10.0 ps     +4.3 ps  239.12 mW   17.23 mW       2.16 / 2.05%
gelada_rru_respin1       740 ps  +60.9 ps     +4.3 ps  223.00 mW   16.07 mW       2.01 / 1.91%
gelada_rru_respin1_1450  689 ps  +9.9 ps      +4.3 ps  239.16 mW   17.23 mW       2.16 / 2.05%
gelada_rru_respin        740 ps  +60.0 ps     +4.3 ps  223.00 mW   16.07 mW       2.01 / 1.91%
gelada_rru_respin_1450   689 ps  +9.0 ps      +4.3 ps  239.17 mW   17.23 mW       2.16 / 2.05%
=======================  ======  ===========  =======  ==========  =============  ===============

Hold is worst at FF (+4.3 ps), +9.8 ps at TT and +14.6 ps at SS. The
sign-off clock latency is 311 ps with 36.1 ps of skew; the port registers
stand within 11.4 ps of the mean arrival at SS in the func mode and within
18.2 ps in the shift mode, where every scan flop captures ``scan_in``.

Own checks
==========

On all three layouts: floorplan, cells (64.7% of the core, SLVT 9,127 of
67,127 logic cells, 13.6%; 897 spare cells), clock (SS 329/53 ps, FF
213/38 ps, TT 255/43 ps over 18,764 flop and 29 macro clock pins), scan
shift through all 16 chains, the four-state reset check on the RTL and the
routed netlists, and hold at every input (worst +10.53, +10.55 and
+10.57 ps for base, respin1 and respin, ``scan_in[7]`` at FF in func
without a driver). In the shift mode ``scan_en`` keeps +94.7 ps into the
scan enables of the core and +146.0 ps into those of chain 15 at FF
without drivers.

For each respin revision: the layer XOR against the base (no difference on
40 layers), the spare-cell map (identical to the committed one), the proofs
of the spare gates with their planted faults, the three-job equivalence
with the patched RTL, and the grant bench, which now passes::

    PASS  grant_boundary: 0 errors, queue peaks 11 and 11

The views of the three layouts were written and passed their file checks,
the timing models' port check and the grade check::

    PASS  views model: base: 7344 figures at SS, TT and FF within the bar, 12 listed by port
    PASS  views model: respin1: 7344 figures at SS, TT and FF within the bar, 12 listed by port
    PASS  views model: respin: 7344 figures at SS, TT and FF within the bar, 12 listed by port

The twelve listed figures are the setup of ``rst_n`` and ``presetn`` at
each corner and edge, which the models count from the clock pin with the
synchronizer's clock latency (267 ps for ``rst_n`` at SS). The largest
setup that the other inputs at the side slew add to an input is +0.18 ps
at SS and +0.08 ps at TT and FF, at ``m_exc_tready``, in the base. Each
model written again under the 1.45 GHz constraints equals the committed
one at every corner, 4,517 pin groups and tables.

``head_first`` was not measured again: the databases are byte for byte
those of runs/signoff_10.rst, whose figures stand (base +174.3 /
+176.4 ps, respin1 +67.9 / +82.9 ps, respin +73.1 / +82.1 ps at 689 ps).

Not run
=======

CI was not run beside this build. It ran on 072bb8f when that commit
reached the main branch and passed in 1,011 s. No gate-level run covers a
core clock slower than half the pclk frequency.
