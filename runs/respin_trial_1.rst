===================================================
Run respin_trial_1: both changes on the routed base
===================================================

Both respin changes were tried on routed bases while the base was being closed,
with the metal-change script (flow/respin_eco.tcl, ``make respin-layout``). It
realizes each gate of eco/grant_limit.v and eco/blackhole.v on the nearest free
spare of its kind to the gate's hooks, connects the spares' inputs and outputs
to the base's nets, and routes only the touched nets again. No cell is added,
moved or resized. The first change takes 26 spare cells (13 a pipe: five flops,
four NAND2, a NOR2, an INV, an OAI22 and the AOI22 that takes over
``head_first``), the second 10 (5 a pipe).

Trials
======

Three bases were tried. Setup is the flow's own worst slack at SS against the
740 ps period on the paths that the first change creates, with the flow's final
extraction.

=============================  =====================  ===========
Base                           Farthest spare, pipe   Setup at SS
                               0 / pipe 1 (um)        (ps)
=============================  =====================  ===========
After commit 1a264f0           38.6 / 44.0            -36.9
Trial 8, as 88d13d3 but with   46.1 / 52.0            -37.5
the merge groups placed early
Commit 88d13d3                 11.5 / 12.0            +57.3
=============================  =====================  ===========

On the first two bases the spare groups that the script could reach near the
merges were too few: both merges settle side by side near the request pins,
where one group stood, and the rest of the flops and NAND gates came from groups
35 to 52 um away. The limit flop's QN then drove a long wire to the AOI22 and
the next scan input, with an edge of 118 to 212 ps, and the take-new paths
missed by 37 ps. The spare groups beside the merges had been placed from the first
placement, 60 um from where the merges ended.

Fed back into the base
======================

- Twelve spare groups ring the merges, placed after the full global placement
  around the cells of each merge's take-new condition (flow/spare_cells.tcl,
  flow/post_global_place.tcl).
- The nets that the change takes over and reads, ``head_first`` and
  ``head_pop``, are kept by the RTL and held against repair, and the layout
  keeps 100 ps of setup slack through ``head_first`` (runs/merge_slack_1.rst).
- The metal-change script takes that reserve off the respin's own constraints.

Result on the base of signoff_5
===============================

The respin that ``make signoff`` built on the base of signoff_5 (clean build of
df3b642, the same layout as the trial on 88d13d3) took every spare from within
12 um of its hooks, and the router finished with no violation after touching 59
nets. The worst slacks in ps at SS with sign-off's parasitics, against the same
paths of the base, are given below.

===========================================  ===============  ===============
Paths                                        Base             Respin
===========================================  ===============  ===============
Through head_first (respin: the limit flop)  +166.5 / +167.8  +67.6 / +87.2
Take from the queue's head_valid             +166.5 / +167.8  +106.6 / +130.8
head_pop into the queue count                +219.9 / +167.6  +165.9 / +72.6
Retirement status (second change)            +430.0 / +429.1  +413.6 / +412.1
===========================================  ===============  ===============

The first change spent 99 and 81 ps of the 100 ps kept for it. The respin's
slack check passed at every corner and in both modes, setup and hold, with no
cell added, moved or resized (sign-off's frozen check and goals), so both
changes meet timing with wiring alone. The layer XOR against the base found no
difference on the 40 non-routing layers, and the spare-cell map counted 26 and
10 gates. The respin's whole sign-off is in runs/respin_1.rst.
