=================================================================
Run respin_6: both respin revisions at both grades on release 1.3
=================================================================

Release 1.3 builds both respin revisions on its base with the metal-change
script of flow/respin_eco.tcl, and signs each off at 740 ps and at 689 ps
(signoff/gelada_rru_respin1.toml, gelada_rru_respin1_1450.toml,
gelada_rru_respin.toml and gelada_rru_respin_1450.toml). The base keeps at
least 140 ps through each merge's ``head_first`` at 689 ps, which the layout
mode holds as a path bound, and the first change spends part of it.

Changes against release 1.2
===========================

Three changes bear on the first change's path. Each came from a reading of
the layout, not from a setting tried.

* The 12 spare groups beside the merges are SLVT (flow/spare_cells.tcl), with
  the kinds that the gate files name, so that the patches and their proofs
  are unchanged. By the kit's Liberty at SS, an SLVT SDFHx1 takes 67.5 ps
  from clock to QN at 4 fF against 84.0 ps for the LVT one, and an SLVT
  AOI22x1 saves 4.7 to 6.5 ps.
* The respin script places each takeover gate by its own hooks, its flop
  beside it and the flop's other loads beside the flop, as
  runs/respin_trial_3.rst tried on release 1.2. It now also takes the cells
  on the ``head_first`` path from the SLVT spares, and another flavour only
  when none of the kind is left. On the first layout at 689 ps (g2 of
  runs/grade_1.rst) pipe 0's AOI22 took an LVT grid group that stood beside
  the queue head, 7.8 um from its hooks, while the SLVT groups stood 30 um
  away.
* The SLVT groups are centred on the cells of each merge's ``head_first`` net
  and the queue's ``head_valid`` and ``full`` registers. They were centred on
  the ``head_pop`` net's cells too, whose 16 to 17 loads lie at x = 256 to
  263 um, 60 um east of the queue heads (x = 197 to 210 um in global
  placement and in the final layout alike). That drew the groups 40 um east,
  and on g2 pipe 1's AOI22 stood 32.2 um from its hooks and respin1 kept only
  +49.5 ps through pipe 1's ``head_first`` at 689 ps.

Spares
======

Distances are the script's, in um: the AOI22 to the mean place of its own
hooks, the limit flop to its AOI22 and the limit gate to the flop. Both
revisions took the same spares for the grant limit.

==========  ====================  ====================  ====================  ==================
Pipe        AOI22                 Limit flop            Limit gate            Farthest grant
                                                                              limit cell
==========  ====================  ====================  ====================  ==================
0           spare_60_aoi22x1_8,   spare_60_sdfhx1_11,   spare_60_oai22x1_9,   10.7 (ring 3
            6.2                   2.1                   1.6                   inverter)
1           spare_63_aoi22x1_8,   spare_63_sdfhx1_11,   spare_63_oai22x1_9,   10.1 (ring 3
            6.4                   2.1                   1.6                   flop)
==========  ====================  ====================  ====================  ==================

All six cells of the limit loops are SLVT spares of the merge groups. The
blackhole's ten gates stand at most 4.4 um from their hooks. respin1 uses 26
spares and routes 40 nets again, respin 36 spares and 63 nets, counted as
the nets whose routing in 6_final.def differs from the base's. The router
left no violation in either.

Slack
=====

All six configurations were signed off by the whole sign-off command in the
clean build of runs/release_4.rst::

    SIGNOFF PASS gelada_rru_respin1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin1_1450: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin_1450: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures are given below beside the base's at each grade.

==================================  =============  =============  =============
Figure, 740 ps / 689 ps             Base           respin1        respin
==================================  =============  =============  =============
Setup WNS, SS (ps)                  +61.0 / +10.0  +60.3 / +9.3   +60.3 / +9.3
Hold WNS, FF (ps)                   +4.0           +4.0           +4.1
Power, TT on the workload (mW)      226.0 / 242.3  226.0 / 242.3  226.0 / 242.3
IR drop, VDD / VSS at 689 ps (%)    2.17 / 2.27    2.17 / 2.27    2.17 / 2.27
Synthesized cells                   56,097         56,086         55,718
Frozen items with changes           n/a            0 of 11        0 of 11
==================================  =============  =============  =============

The worst setup slacks in ps at SS, pipe 0 / pipe 1, were taken by
scripts/respin_slack.tcl from each sign-off run's database, SS parasitics
and effective functional constraints. The table of runs/respin_5.rst is
repeated for both revisions at both grades.

=======================================  ===============  ===============  ===============
Paths at 740 ps                          Base             respin1          respin
=======================================  ===============  ===============  ===============
Through head_first                       +226.7 / +222.6  +179.7 / +166.2  +179.6 / +164.9
From the limit flop through head_first   none             +180.4 / +175.5  +181.0 / +175.1
Take from the queue's head_valid         +226.7 / +222.6  +191.1 / +179.2  +191.3 / +179.4
head_pop into the queue count            +212.6 / +222.2  +169.1 / +200.6  +167.7 / +200.6
Retirement status                        +430.8 / +409.2  +430.8 / +409.2  +415.2 / +393.6
Retirement status bit 2 (blackhole)      no path          no path          +491.8 / +501.8
=======================================  ===============  ===============  ===============

=======================================  ===============  ===============  ===============
Paths at 689 ps                          Base             respin1          respin
=======================================  ===============  ===============  ===============
Through head_first                       +175.7 / +171.6  +128.7 / +115.2  +128.6 / +113.9
From the limit flop through head_first   none             +129.4 / +124.5  +130.0 / +124.1
Take from the queue's head_valid         +175.7 / +171.6  +140.1 / +128.2  +140.3 / +128.4
head_pop into the queue count            +161.6 / +171.2  +118.1 / +149.6  +116.7 / +149.6
Retirement status                        +379.8 / +358.2  +379.8 / +358.2  +364.2 / +342.6
Retirement status bit 2 (blackhole)      no path          no path          +440.8 / +450.8
=======================================  ===============  ===============  ===============

The base keeps +175.7 and +171.6 ps through ``head_first`` at 689 ps, above
the 140 ps that the layout holds. The first change spends 47 and 56 ps of it
in respin1 (47 and 58 ps in respin), against 131 ps in pipe 0 on release 1.2
with LVT spares, and leaves +128.7 and +115.2 ps. The worst path through the
net now starts at the queue's ``full`` register, which the AOI22 also reads,
and the path from the limit flop keeps 0.7 to 9.3 ps more. The base figures
at 689 ps are those of the sign-off database of run ``so_g4_1450`` on the
same layout (its DEF is byte for byte the release build's).

Not checked
===========

A larger limit flop (SDFHx2) was not tried, because the gate files and proofs
name SDFHx1.
