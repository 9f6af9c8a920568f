=========================================================
Run respin_3: sign-off of respin1 on the release-1.0 base
=========================================================

respin1 carries the first change alone, the grant limit of eco/grant_limit.v.
It was built on the release build of the base (release 1.0), in which the
base and the respin with both changes are signed off, from a working tree at
c248cdd with the changes that give respin1 a sign-off configuration of its own
(signoff/gelada_rru_respin1.toml) and its own check folders and spare-cell
map. The base and the respin with both changes were neither built nor checked
again, and their layouts and netlists are unchanged (their DEF, GDS and
synthesized netlists hash as in the respin's sign-off report of that build).

The commands below were run in this order, each once.

::

    make respin-build RESPIN_VARIANT=respin1
    make own-checks-respin RESPIN_VARIANT=respin1
    signoff run signoff/gelada_rru_respin1.toml -j 4
    make views-respin RESPIN_VARIANTS=respin1

Sign-off
========

The command did not sign respin1 off. Every check that ran passed except the
record check:

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gelada_rru_respin1: run once with --record, and commit it
    SIGNOFF FAIL gelada_rru_respin1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The record check compares a run's main figures with the configuration's row
in runs/signoff.csv, and a new configuration has none. The respin's row was
written by a sign-off with ``--record``, and its report in the release build
notes "19 figures were written to runs/signoff.csv, not compared". respin1 is
signed off only after one run with ``--record`` and the commit of
runs/signoff.csv. Until then ``make signoff`` fails in the same way on a clean
checkout.

The figures of this run are compared below with those of the respin's
sign-off in the release build, which equal respin_2's.

===============================  ==================  =====================
Figure                           respin1, respin_3   respin, release build
===============================  ==================  =====================
Setup slack, func SS             +14.8 ps            +14.1 ps
Hold slack, func FF              +6.3 ps             +6.3 ps
Frozen base                      11 of 11 items      11 of 11 items
Cells added, removed, moved,     0, 0, 0, 0          0, 0, 0, 0
resized
Nets routed again                44                  66
Synthesized cells                55,679              55,637
Power on the workload (TT)       228.3 mW            228.3 mW
IR drop VDD / VSS                2.80% / 2.64%       2.80% / 2.64%
Requests per 1,000 cycles        974 and 960         974 and 960
Longest gap between accepts      7 cycles            7 cycles
===============================  ==================  =====================

The frozen check found 0 changes in placement, base layers, pins, pin order,
outline, ports, clock tree and the grid layers M8, M9, V7 and V8. The bench ran
the base's eleven runs and the ``respin`` run of the respin1 tree, with 100%
line and branch coverage and every mutant caught. The run took 89 minutes on a
machine shared with other jobs.

Own checks
====================

``make own-checks-respin RESPIN_VARIANT=respin1`` ended with exit 0, with the
results below. eco/spare_registers.txt served as it is, since the ten spare
flops that it maps all belong to the grant limit and the blackhole has none.

====================================  ==========================================
Check                                 Result
====================================  ==========================================
Four-state reset, patched RTL and     5 control outputs known 5 cycles after
routed netlist                        release
Cells and SLVT share                  65.4% of the core, SLVT 5.8% of 72,736
                                      logic cells, 897 spares in 69 groups
Clock insertion and skew              at most 343 ps (380) and 55 ps (60), SS
                                      343/55, FF 222/40, TT 266/45
Scan shift, 16 chains                 18,857 flops, every pattern out after its
                                      chain's length
Layer XOR, base against respin1       no difference on 40 layers
Spare-cell map                        doc/spare_cells_respin1.rst written, 26
                                      spares for change 1, the same cells as
                                      change 1 of the respin
Model of the patched tree             33 unit tests passed
Proof of the spare gates              grant limit 25 signal pairs equal, the
                                      proof failing on its wrong gate
Grant bench                           14 of 14 tests
Equivalence with the patched RTL      synthesis, layout and spares jobs
                                      equivalent
====================================  ==========================================

The stamp of the patched tree (eco/eco.mk) now leaves out the spare-cell maps. The respin1 tree had been
laid under the former stamp, so ``make respin`` laid it once more, and the
equivalence synthesized respin1 again from the same sources before its jobs.
The sign-off read that second netlist.

``make views-respin RESPIN_VARIANTS=respin1`` wrote the hand-off views of
respin1 into build/views/respin1, and all of their checks passed (clk to
``m_res_tvalid`` 541.5, 402.6 and 322.7 ps at SS, TT and FF).

Not run
=======

The sign-off with ``--record`` and the whole ``make signoff`` were not run, nor
were the respin's own checks in the new per-revision folders. ``make
respin-equivalence-fault RESPIN_VARIANT=respin1`` was not run again (see
equivalence_respin_1), nor were the fault runs of the layer XOR and the
spare-cell map, which read the base alone.

Left open by this run
=====================

respin1 needs one sign-off with ``--record`` and the commit of its row in
runs/signoff.csv before it counts as signed off.

A dry run of the new ``make signoff`` (``make -n``) after these runs started
the sign-off command on the base for real, because make runs a recipe line
that calls make even under -n, and that line also held the sign-off runs. It
was stopped after five minutes. The base's sign-off folder of the release build
(build/signoff/gelada_rru) now holds that partial run without a report, and the
base's sign-off there must be run again. The sign-off runs have since moved to
a target of their own, ``signoff-runs``, so that a dry run only lists them.
