==========================================================
Run respin_trial_2: head_first gates realized first
==========================================================

Both respin revisions were built again on the release 1.1 base, with the
metal-change script of commit 0683402 (flow/respin_eco.tcl). The base layout
and the respin trees and synthesis were those of the release build of
5c3bfc3, copied unchanged. ``make respin-layout`` ran for respin1 and for
respin, then the sign-off command's slack and electrical groups on each
(``--only slack,electrical``), scripts/respin_slack.tcl on each sign-off
database, and ``make own-checks-respin`` for each revision.

Cause
=====

In respin_4 the script realized the gates of each pipe in the order of
eco/grant_limit.v, pipe 0 first, with the four ring flops of a pipe ahead
of its limit flop. Pipe 0's ring flops took a flop of group 65 and one of
group 67, so pipe 1's limit flop was realized on the last near flop,
spare_66_sdfhx1_12, 15.7 um from its hooks and 19.5 um from the AOI22 that
it drives. The first change then left +68.0 ps through pipe 1's
``head_first``, of the 166.9 ps that the base keeps there.

Fix
===

The script now finds, in each gate module, the gates that take over a base
net (``new driver`` in the port comment) and the flops that feed them, and
realizes these first, in both pipes, before the rest in file order. For the
grant limit these are each pipe's AOI22 on ``head_first`` and its limit
flop. The blackhole takes over no net, so its order is unchanged. The cell
lists of each change keep the file's order, as the respin equivalence and
its fault target read them line by line. The base layout, the spare groups,
the gate modules and the patches are unchanged.

The head of the new log of respin1 reads::

    Respin grant_limit: pipe0_limit_flop             on spare_23_sdfhx1_11          3.7 um from its hooks, critical
    Respin grant_limit: pipe0_first_gate             on spare_23_aoi22x1_8          1.8 um from its hooks, critical
    Respin grant_limit: pipe1_limit_flop             on spare_65_sdfhx1_12          2.9 um from its hooks, critical
    Respin grant_limit: pipe1_first_gate             on spare_65_aoi22x1_8          6.4 um from its hooks, critical

Spares and changed paths
========================

The table below repeats that of runs/respin_4.rst for both runs, with two
columns added for the limit flops. Distances are Manhattan distances from
cell centre to the mean place of the pipe's hooks, or to the AOI22, in um.
"Nets rewired" counts the nets whose routing in 6_final.def differs from
the base's. For respin_4 it was counted by sign-off, and here by a
comparison of the two DEF files, which gives sign-off's 44 and 63 on the
layouts of respin_4.

==========  ==========  ==============  ==============  ============  ============  ============  ==========
Revision    Run         Grant limit,    Limit flop,     Limit flop    Blackhole,    Nets touched  Router
                        farthest,       pipe 0 /        to AOI22,     farthest,     / rewired     violations
                        pipe 0 / 1      pipe 1          pipe 0 / 1    pipe 0 / 1
==========  ==========  ==============  ==============  ============  ============  ============  ==========
respin1     respin_4    11.6 / 15.7     11.6 / 15.7     10.0 / 19.5   (none)        37 / 44       0
respin1     this run    11.6 / 15.7     3.7 / 2.9       2.1 / 3.5     (none)        37 / 43       0
respin      respin_4    11.6 / 15.7     11.6 / 15.7     10.0 / 19.5   4.7 / 4.4     59 / 63       0
respin      this run    11.6 / 15.7     3.7 / 2.9       2.1 / 3.5     4.7 / 4.4     59 / 70       0
==========  ==========  ==============  ==============  ============  ============  ============  ==========

Both revisions took the same 26 spares for the first change as in
respin_4, in another assignment, and the same 10 for the second. The
farthest spare of each pipe is now a ring flop: pipe 0's ring 2 and ring 3
flops (groups 66 and 65, 11.6 um) and pipe 1's ring 3 flop (group 66,
15.7 um). The router began with 13 violations in respin1 and 17 in respin
and ended with none.

Pipe 1's limit flop now sits nearer than on the release 1.0 base (9.1 um
from its hooks and 10.0 um from its AOI22 there). Its AOI22 stays 6.4 um
from the hooks, as in respin_4. The spares of the two kinds within 10 um of
pipe 1's hooks and their use are listed below.

===================  ============  ===============================
Spare                Distance      Realizes
===================  ============  ===============================
spare_65_sdfhx1_12   2.9           pipe 1 limit flop
spare_65_sdfhx1_11   4.3           pipe 0 ring 3 flop
spare_23_aoi22x1_8   5.5           pipe 0 AOI22 (1.8 from pipe 0)
spare_65_aoi22x1_8   6.4           pipe 1 AOI22
spare_23_sdfhx1_11   7.6           pipe 0 limit flop
spare_63_sdfhx1_12   7.8           pipe 1 ring 0 flop
spare_67_sdfhx1_12   8.1           pipe 0 ring 1 flop
spare_23_sdfhx1_12   9.0           pipe 0 ring 0 flop
spare_63_sdfhx1_11   9.2           pipe 1 ring 1 flop
spare_67_sdfhx1_11   9.4           pipe 1 ring 2 flop
===================  ============  ===============================

Group 23 holds the only AOI22 nearer than 6.4 um to pipe 1's hooks, and
pipe 0, realized first, takes it at 1.8 um from its own hooks.

The worst setup slacks in ps at SS, pipe 0 / pipe 1, are given below. They
were taken by scripts/respin_slack.tcl from each sign-off run's database, SS
parasitics and effective functional constraints, with the SS Liberty of the
kit. Run in the same way on the sign-off database of respin1 in respin_4,
the script gives exactly the figures of runs/respin_4.rst. The first row
holds the paths from the limit flop through ``head_first``, which are the
worst paths through the net in both revisions.

=======================================  ===============  ===============  ===============  ===============  ===============
Paths                                    Base             respin1,         respin1,         respin,          respin,
                                                          respin_4         this run         respin_4         this run
=======================================  ===============  ===============  ===============  ===============  ===============
Through head_first, from the limit flop  +168.0 / +166.9  +83.1 / +68.0    +100.3 / +74.2   +81.5 / +67.8    +99.8 / +75.5
Take from the queue's head_valid         +168.0 / +166.9  +124.2 / +130.9  +125.2 / +131.3  +124.3 / +130.9  +125.3 / +131.4
head_pop into the queue count            +177.4 / +183.6  +128.2 / +110.3  +145.6 / +129.1  +125.0 / +108.7  +141.9 / +129.3
Retirement status                        +424.5 / +429.5  +424.5 / +429.5  +424.5 / +429.5  +406.7 / +413.1  +406.7 / +413.1
Retirement status bit 2, D pin           no path          no path          no path          +503.3 / +510.2  +503.6 / +509.4
=======================================  ===============  ===============  ===============  ===============  ===============

The first change now spends 68 and 93 ps of the 100 ps reserve in respin1,
and 68 and 91 ps in respin, against 85 and 99 and 87 and 99 ps in
respin_4. Pipe 0 gains 17 to 18 ps and pipe 1 only 6 to 8 ps. The path of
pipe 1 shows why::

    Fanout    Cap   Slew  Delay   Time   Description
         3    7.6  102.7  108.0  452.4 ^ spare_65_sdfhx1_12/QN (SDFHx1_ASAP7_75t_L)
                   102.7    1.3  453.7 ^ spare_65_aoi22x1_8/A1 (AOI22x1_ASAP7_75t_L)
         5    4.3   56.7   35.1  488.8 v spare_65_aoi22x1_8/Y (AOI22x1_ASAP7_75t_L)

Besides the AOI22 and the OAI22, the QN pin of a spare flop drives the scan
input of the next flop in its chain. The chain runs from spare_65_sdfhx1_12
to spare_66_sdfhx1_11, 14.6 um away, so pipe 1's limit flop still drives
7.6 fF (8.1 fF in respin_4) and takes 108.0 ps from clock to QN. Pipe 0's
limit flop, spare_23_sdfhx1_11, chains to the flop beside it, drives
3.5 fF and takes 84.5 ps. spare_65_sdfhx1_11, 4.3 um from pipe 1's hooks,
also chains to the flop beside it.

A trial version of the script, not committed, added to the distance of each
critical gate the wire length to the loads that its output already has. It
put pipe 1's limit flop on spare_65_sdfhx1_11, and three of pipe 0's ring
flops took other spares of the same 26. The script's timing was then read
with the layout tool from the trial's 6_final database and parasitics, with
the same Liberty. The path through pipe 1's ``head_first`` gained 32.3 ps
over this run, and pipe 0's lost 0.5 ps. These figures are relative only:
read this way, every path is about 107 ps below sign-off's figure, but this
run's gains over respin_4 come out as 16.7 and 6.8 ps, close to sign-off's
17.2 and 6.2. The trial had no sign-off run and no own checks.

Sign-off figures
================

The sign-off command's slack and electrical groups passed on both
revisions, and no other group was run::

    PASS  electrical   13 of 13 items passed, 456 s
    PASS  slack        36 of 36 items passed, 461 s
    figures: period_ns=0.74 setup_slack_ns=0.017752 hold_slack_ns=0.002734
    SIGNOFF PARTIAL gelada_rru_respin1 (not signed off): 2 passed; ...

    PASS  electrical   13 of 13 items passed, 455 s
    PASS  slack        36 of 36 items passed, 460 s
    figures: period_ns=0.74 setup_slack_ns=0.017752 hold_slack_ns=0.003332
    SIGNOFF PARTIAL gelada_rru_respin (not signed off): 2 passed; ...

The worst setup slack stays +17.8 ps in the base's path into pipe 0's
target memory. The worst hold end is still ``s_req_tdata[67]`` at its
ingress register at FF, with +2.7 ps in respin1 (+3.3 ps in respin_4) and
+3.3 ps in respin (+3.4 ps in respin_4). The port's data path is unchanged. Sign-off's
constraints time the port from a reference register's clock pin, which is
``u_level_6.a_key[23]`` of pipe 0 in this respin1 run and
``u_level_5.a_key[106]`` in respin_4, and that clock arrives 0.5 ps
earlier.

Own checks
==========

``make own-checks-respin`` ran for each revision and passed, with the
results below. The spare-cell maps were written again and came out the same
as those committed, since each change uses the same spares as before.

====================================  ===================  ===================
Check                                 respin1              respin
====================================  ===================  ===================
Four-state reset, patched RTL and     5 control outputs    the same
routed netlist                        known 5 cycles
                                      after release
Cells, SLVT share, spares             64.7%, 7.9%, 897     the same
Clock insertion and skew at SS        334 / 53 ps          334 / 53 ps
Scan shift, 16 chains                 18,857 flops         the same
Layer XOR against the base            no difference on     no difference on
                                      40 layers            40 layers
Spare-cell map                        26 gates, map        26 and 10 gates,
                                      unchanged            map unchanged
Model of the patched tree             33 unit tests        34 unit tests
Proofs of the spare gates             grant limit, 25      grant limit 25,
                                      pairs equal; fails   blackhole 14 pairs
                                      on its wrong gate    equal; each fails
                                                           on its wrong gate
Grant bench                           14 of 14             15 of 15
Equivalence with the patched RTL,     equivalent           equivalent
synthesis, layout and spares jobs
====================================  ===================  ===================

``make respin-equivalence-fault`` ran for respin1 as well, since it finds
pipe 0's AOI22 by its line in the cell list. It turned spare_23_aoi22x1_8
into an OAI22, and the layout job ended with exit 1, as it must.

Not checked
===========

Only the slack and electrical groups of sign-off ran, so the frozen,
routing, DRC, LVS, power and IR checks of the new layouts were not run.
The base was not rebuilt. The spare assignment of the critical gates
depends on the places of the hooks, of the spare groups and of the scan
order of the spare flops. A rebuilt base with hold buffers near the request
ports can move the merges' hooks, and a new scan stitch can chain another
near flop to a far one.
