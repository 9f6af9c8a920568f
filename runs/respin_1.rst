=======================================================
Run respin_1: whole sign-off of the respin, clean build
=======================================================

The same ``make signoff`` on a clean checkout of df3b642 that gave signoff_5
built the respin after the base: the patched tree with both changes
(``make respin-tree respin-design``), its synthesis (``make respin-synth``), and
the metal change on the base's final layout (``make respin-layout``). It then
ran the sign-off command on signoff/gelada_rru_respin.toml and the own checks on
both layouts.

Sign-off
========

The command gave SIGNOFF PASS for gelada_rru_respin:

::

    SIGNOFF PASS gelada_rru_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the respin with the base's routed DEF and passed on
every item (placement, base layers, pins, pin order, outline, ports, clock
tree, and the grid layers M8, M9, V7 and V8 with 0 changes). The goals on cells
added, removed, moved and resized were all 0, and 66 nets were routed again.
The bench ran the base's eleven runs and the ``respin`` run from the patched
tree, with 100% line and branch coverage and every mutant caught. The equiv and
rtl checks compared the routed respin with the patched RTL and its synthesis.

===============================  ======================================
Figure                           Value
===============================  ======================================
Setup slack, func SS             +14.1 ps (port m_res_tready to u_encap)
Hold slack, func FF              +6.3 ps
Clock latency, SS                327 ps
Clock skew                       30.7 ps
IR drop VDD / VSS                2.80% / 2.64%
Power on the workload (TT)       228.3 mW
Cells added, removed, moved,     0, 0, 0, 0
resized
Nets routed again                66
Requests per 1,000 cycles        974 and 960
Longest gap between accepts      7 cycles (grant loop, the rule's
                                 ninth slot)
===============================  ======================================

The paths that the changes made are in runs/respin_trial_1.rst: the worst path
through ``head_first`` has +67.6 ps at SS.

Own checks
==========

``make signoff`` ran these on the base and on the respin. All passed.

====================================  ==========================================
Check                                 Result on both layouts
====================================  ==========================================
Floorplan and utilization (base)      63.8% placed, every macro and pin rule
Cells and SLVT share                  65.4% of the core, SLVT 5.8% of 72,736
                                      logic cells, 897 spares in 69 groups
Clock insertion and skew              at most 343 ps (380) and 55 ps (60) over
                                      flops and macro pins, SS 343/55, FF 222/40,
                                      TT 266/45
Scan shift, 16 chains                 18,857 flops, every pattern out after its
                                      chain's length (1,250 to 1,251, and 96)
Four-state reset, RTL and netlist     5 control outputs known 5 cycles after
                                      release (base RTL and patched RTL)
Layer XOR, base against respin        no difference on 40 layers
Spare-cell map                        36 spares used, 26 by the grant limit and
                                      10 by the blackhole, under 30 each
====================================  ==========================================

Not passed
==========

The project's own equivalence proof of the routed respin against the patched
RTL (``make respin-equivalence``) gave no answer. Its first step, the respin's
synthesized netlist against the patched RTL, passed. Its second step, the
routed respin against that netlist, found no partner for the ten grant-limit
spare flops, which hold the complement of their RTL registers under the spares'
names, and ended with exit 2. Naming the reset, a longer search, and a copy of
the netlist with the ten flops renamed after their registers (paired registers,
either polarity) did not give an answer either; the last failed on the unused
spare flops and the cloned clock gates, which paired mode does not take. The
item stands in signoff/pending. The sign-off's equiv and rtl checks, which take
renamed and complemented registers, passed on the respin. The respin with the
first change alone (``RESPIN_VARIANT=respin1``) was built and routed (26 spares,
38 nets, flow slack +15.5 ps at SS and +6.4 ps hold at FF) but not signed off,
and its equivalence was not run.

This section no longer holds: the proof now runs in three jobs and passes on
this respin and on respin1 (runs/equivalence_respin_1.rst, runs/respin_2.rst).
