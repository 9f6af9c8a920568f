====================================================
Run release_3: release bars on release 1.2 (57da37d)
====================================================

Release 1.2 is marked on commit 57da37d. A clean checkout of that commit,
with build/ linked to an empty folder, ran ``make signoff`` with
``SIGNOFF_FLAGS="--record --release"``. The sign-off command refuses these
two flags together (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``), so the sign-off step of that make
ended with exit 2 before any check, while synthesis, the base layout, both
respin revisions, the own checks and the views ran and passed.
``make signoff-runs SIGNOFF_FLAGS=--release`` then ran ``signoff run
--release`` on gelada_rru, gelada_rru_respin1 and gelada_rru_respin one after
another on the same build, at the same commit. All three gave SIGNOFF PASS
under the release bars, with nothing open in signoff/pending. Each record
check compared the run's figures with runs/signoff.csv of 57da37d, written
by ``signoff run --record`` on an earlier build of the same inputs, whose
routed DEF files are byte for byte those of this build:

==========  ==============================================================
Layout      SHA-256 of 6_final.def
==========  ==============================================================
base        a43f79927b0fff6b13018a978e0d235c9a594aa8df909cdf0996b665ac909473
respin1     ebab24adee20a6c855e6ea61bbb9af37406ebc40d92fab1c321511b8ba6622cc
respin      3f5c1395b8973f40ca8ce37f8a975d3d7b6a50b2e7105bb3a26ef2715082f48b
==========  ==============================================================

``make signoff`` took 59 minutes on 15 cores (layout at four threads) and
ended with exit 2, which came from the sign-off step alone. ``make
signoff-runs`` started while the own checks and views of that make were
still running and took 97 minutes, with exit 0. Each report.json holds
``"release": true``, the verdict PASS and no check left out.

Each check line of the three runs is given below as printed, without the
indented ``note:`` lines. The note under the ``rtl`` check that bears on a
claim of the README is the same as in release 1.1: 32 of 59,776 compare
points (59,743 in the respins) rest on 20,000 random cycles, where the
project's two-step proof, ``make equivalence``, proves the base in full and
the respins' three-job proof is part of their own checks.

gelada_rru
==========

::

    signoff 1.6d: gelada_rru (block, asap7); logs in build/signoff/gelada_rru
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 90 s
    PASS  size         2 of 2 items passed, 92 s
    PASS  design       14 of 14 items passed, 98 s
    PASS  structure    7 of 7 items passed, 124 s
    PASS  grid         7 of 7 items passed, 156 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  bench        15 of 15 items passed, 199 s
    PASS  macros       15 of 15 items passed, 214 s
    PASS  equiv        6 of 6 items passed, 340 s
    PASS  crossings    6 of 6 items passed, 359 s
    PASS  parasitics   3 of 3 items passed, 643 s
    PASS  electrical   13 of 13 items passed, 644 s
    PASS  slack        36 of 36 items passed, 668 s
    PASS  corners      11 of 11 items passed, 672 s
    PASS  mutants      2 of 2 items passed, 720 s
    PASS  lvs          7 of 7 items passed, 809 s
    PASS  rtl          7 of 7 items passed, 1006 s
    PASS  gatesim      22 of 22 items passed, 1416 s
    PASS  routing      5 of 5 items passed, 1642 s
    PASS  exceptions   3 of 3 items passed, 1944 s
    PASS  constrained  19 of 19 items passed, 1946 s
    PASS  clocks       16 of 16 items passed, 1946 s
    PASS  sdc          23 of 23 items passed, 1947 s
    PASS  drc          3 of 3 items passed, 1961 s
    PASS  power        4 of 4 items passed, 1967 s
    PASS  ir           2 of 2 items passed, 2204 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS gelada_rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

gelada_rru_respin1
==================

::

    signoff 1.6d: gelada_rru_respin1 (block, asap7); logs in build/signoff/gelada_rru_respin1
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 124 s
    PASS  size         2 of 2 items passed, 125 s
    PASS  structure    7 of 7 items passed, 159 s
    PASS  design       14 of 14 items passed, 163 s
    PASS  grid         7 of 7 items passed, 174 s
    PASS  bench        16 of 16 items passed, 284 s
    PASS  coverage     3 of 3 items passed, 285 s
    PASS  macros       15 of 15 items passed, 307 s
    PASS  crossings    6 of 6 items passed, 363 s
    PASS  equiv        6 of 6 items passed, 540 s
    PASS  parasitics   3 of 3 items passed, 570 s
    PASS  electrical   13 of 13 items passed, 571 s
    PASS  slack        36 of 36 items passed, 594 s
    PASS  corners      11 of 11 items passed, 598 s
    PASS  frozen       11 of 11 items passed, 632 s
    PASS  mutants      2 of 2 items passed, 642 s
    PASS  lvs          7 of 7 items passed, 902 s
    PASS  rtl          7 of 7 items passed, 1101 s
    PASS  routing      5 of 5 items passed, 1259 s
    PASS  gatesim      24 of 24 items passed, 1438 s
    PASS  power        4 of 4 items passed, 1657 s
    PASS  exceptions   3 of 3 items passed, 1714 s
    PASS  clocks       16 of 16 items passed, 1716 s
    PASS  constrained  19 of 19 items passed, 1716 s
    PASS  sdc          23 of 23 items passed, 1718 s
    PASS  drc          3 of 3 items passed, 1817 s
    PASS  ir           2 of 2 items passed, 1910 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gelada_rru_respin1: 30 passed; not applicable: antenna, rebuilt, levels, faults

gelada_rru_respin
=================

::

    signoff 1.6d: gelada_rru_respin (block, asap7); logs in build/signoff/gelada_rru_respin
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 105 s
    PASS  size         2 of 2 items passed, 106 s
    PASS  structure    7 of 7 items passed, 143 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  design       14 of 14 items passed, 180 s
    PASS  bench        16 of 16 items passed, 241 s
    PASS  coverage     3 of 3 items passed, 244 s
    PASS  crossings    6 of 6 items passed, 309 s
    PASS  macros       15 of 15 items passed, 330 s
    PASS  equiv        6 of 6 items passed, 429 s
    PASS  parasitics   3 of 3 items passed, 438 s
    PASS  electrical   13 of 13 items passed, 439 s
    PASS  slack        36 of 36 items passed, 470 s
    PASS  corners      11 of 11 items passed, 471 s
    PASS  frozen       11 of 11 items passed, 537 s
    PASS  mutants      2 of 2 items passed, 563 s
    PASS  lvs          7 of 7 items passed, 736 s
    PASS  rtl          7 of 7 items passed, 882 s
    PASS  routing      5 of 5 items passed, 1197 s
    PASS  gatesim      24 of 24 items passed, 1207 s
    PASS  exceptions   3 of 3 items passed, 1339 s
    PASS  constrained  19 of 19 items passed, 1341 s
    PASS  clocks       16 of 16 items passed, 1341 s
    PASS  sdc          23 of 23 items passed, 1343 s
    PASS  drc          3 of 3 items passed, 1460 s
    PASS  power        4 of 4 items passed, 1469 s
    PASS  ir           2 of 2 items passed, 1663 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS gelada_rru_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
