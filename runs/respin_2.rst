=======================================================
Run respin_2: whole sign-off of the respin, clean build
=======================================================

The same ``make signoff`` on a clean checkout of 130794a that gave signoff_6
built the respin after the base (patched tree, synthesis and metal change), ran
the sign-off command on signoff/gelada_rru_respin.toml and then the respin's own
checks. Since respin_1 the respin's bench has the loops that fill the
recirculation queue at the grant limit, and ``make signoff`` also runs the grant
bench, the proofs of the spare gates and the three-job equivalence proof.

Sign-off
========

The command gave SIGNOFF PASS for gelada_rru_respin:

::

    SIGNOFF PASS gelada_rru_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The routed DEF is byte for byte the one of respin_1, and every recorded figure
equals respin_1's: setup +14.1 ps at SS, hold +6.3 ps at FF, power 228.3 mW,
0 cells added, removed, moved or resized, 66 nets routed again. The bench ran
the base's eleven runs and the ``respin`` run, now 24,003 cycles with the
full-queue loops, with 100% line and branch coverage and every mutant caught.

Own checks
==========

In this run the respin's layer XOR and spare-cell map failed before reading
anything: the equivalence rules of commit 130794a defined RESPIN_RESULTS for the
respin's folder, which overrode the variable of the same name that names the
folder of all variants, so both looked for the base under the respin's folder.
Commit 8aa2b1a renamed the rules' variable, and ``make own-checks-respin`` then
ran again on the same build. The results below are from the clean run where it
reached them, and from the second run for the XOR and the map, whose other
results were the same.

====================================  ==========================================
Check                                 Result
====================================  ==========================================
Cells and SLVT share                  65.4% of the core, SLVT 5.8% of 72,736
                                      logic cells, 897 spares in 69 groups
Clock insertion and skew              at most 343 ps (380) and 55 ps (60) over
                                      flops and macro pins, SS 343/55, FF 222/40,
                                      TT 266/45
Scan shift, 16 chains                 18,857 flops, the used spare flops among
                                      them, every pattern out after its chain's
                                      length
Four-state reset, RTL and netlist     5 control outputs known 5 cycles after
                                      release
Layer XOR, base against respin        no difference on 40 layers (second run)
Spare-cell map                        doc/spare_cells.rst written, unchanged
                                      (second run)
Proofs of the spare gates             grant limit 25 and blackhole 14 signal
                                      pairs equal, each proof failing on its
                                      wrong gate
Grant bench                           15 of 15 tests, the queue full at the
                                      limit in both pipes
Equivalence with the patched RTL      synthesis, layout and spares jobs
                                      equivalent (24, 120 and 8 s)
====================================  ==========================================

runs/equivalence_respin_1.rst describes the equivalence proof and its run on
respin1.
