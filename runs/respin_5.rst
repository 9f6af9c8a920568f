=============================================================
Run respin_5: both respin revisions on the release 1.2 base
=============================================================

The clean build of commit 57da37d that signoff_8 records also built both
respin revisions on its base: the patched tree, its synthesis and the metal
change of flow/respin_eco.tcl for respin1 (the grant limit alone) and respin
(the grant limit and the blackhole). The script now realizes first, in both
pipes, the gates that take over a base net and the flops that feed them
(runs/respin_trial_2.rst). ``make signoff-runs SIGNOFF_FLAGS=--release``
then ran the sign-off command on each under the release bars. Both revisions were signed off:

::

    SIGNOFF PASS gelada_rru_respin1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

The main figures of the two runs are given below beside the base's.

==================================  ===========  ===========  ===========
Figure                              Base         respin1      respin
==================================  ===========  ===========  ===========
Setup WNS, SS (ps)                  +27.7        +27.7        +27.7
Hold WNS, FF (ps)                   +3.3         +3.3         +3.3
Cells added, removed, moved,        n/a          0            0
resized
Frozen items with changes           n/a          0 of 11      0 of 11
Nets routed again                   n/a          46           65
Synthesized cells                   55,943       55,679       55,637
Power, TT on the workload (mW)      225.0        225.1        225.1
IR drop, VDD / VSS (%)              2.79 / 2.63  2.79 / 2.63  2.79 / 2.63
Router violations                   0            0            0
==================================  ===========  ===========  ===========

Spares and changed paths
========================

The table of runs/respin_4.rst is repeated below for the release 1.2 base,
with the two columns of runs/respin_trial_2.rst for the limit flops.
Distances are Manhattan distances in um from cell centre to the mean place
of the pipe's hooks, as the script's log gives them, and from the limit
flop to its AOI22. The base was rebuilt with new hold buffers at the request
ports, so the hooks of the merges and the free spares around them moved,
and the spares were taken afresh.

==========  ==============  ==============  ============  ============  ============  ==========
Revision    Grant limit,    Limit flop,     Limit flop    Blackhole,    Nets touched  Router
            farthest,       pipe 0 /        to AOI22,     farthest,     / routed      violations
            pipe 0 / 1      pipe 1          pipe 0 / 1    pipe 0 / 1    again
==========  ==============  ==============  ============  ============  ============  ==========
respin1     8.1 / 10.7      6.6 / 1.9       11.6 / 1.8    (none)        38 / 46       0
respin      8.1 / 10.7      6.6 / 1.9       11.6 / 1.8    5.7 / 4.7     60 / 65       0
==========  ==============  ==============  ============  ============  ============  ==========

Pipe 1's limit flop stands 1.9 um from its hooks and 1.8 um from its AOI22,
nearer than on the release 1.0 base (9.1 and 10.0 um) and on release 1.1
(15.7 and 19.5 um). The farthest spare of each pipe is a ring flop. Pipe 0's
limit flop took spare_23_sdfhx1_12, 6.6 um from the pipe's hooks, and its
AOI22 took spare_68_aoi22x1_8, 4.6 um from the hooks but 11.6 um from the
flop, since the script places every gate of a pipe by the same mean place
of the pipe's hooks. spare_23_aoi22x1_8, 3.0 um from the flop, stayed free.

The worst setup slacks in ps at SS, pipe 0 / pipe 1, were taken by
scripts/respin_slack.tcl from each sign-off run's database, SS parasitics
and effective functional constraints.

=======================================  ===============  ===============  ===============
Paths                                    Base             respin1          respin
=======================================  ===============  ===============  ===============
Through head_first (respin: from the     +170.4 / +171.8  +39.3 / +92.7    +38.4 / +93.2
limit flop)
Take from the queue's head_valid         +170.4 / +171.8  +85.0 / +137.5   +84.1 / +138.2
head_pop into the queue count            +191.0 / +183.9  +141.1 / +78.4   +144.3 / +77.7
Retirement status                        +424.2 / +425.5  +424.2 / +425.5  +406.5 / +409.7
Retirement status bit 2, D pin           no path          no path          +478.1 / +499.1
=======================================  ===============  ===============  ===============

The base keeps 170.4 and 171.8 ps through ``head_first``, so the 100 ps
reserve holds. In respin1 the first change leaves +92.7 ps in pipe 1,
against +68.0 ps on release 1.1, but only +39.3 ps in pipe 0, against
+83.1 ps, so that it spends 131 ps in pipe 0 where the flow reserves 100 ps.
respin gives +93.2 and +38.4 ps. The path of pipe 0
from its limit flop reads as follows in the sign-off run of respin::

      Cap   Slew  Delay   Time   Description
                         342.7   clock network delay (propagated)
      4.6   62.0   86.9  429.6 v spare_23_sdfhx1_12/QN (SDFHx1_ASAP7_75t_L)
      8.2  113.4   69.8  499.3 ^ spare_68_aoi22x1_8/Y (AOI22x1_ASAP7_75t_L)
      1.8   41.8   23.1  522.5 v _064121_/Y (INVx1_ASAP7_75t_SL)
      ...
                         975.4   data arrival time at g_pipe[1].u_pipe.u_queue.read_ptr[0]
                         295.9   capture clock network delay
                          38.4   slack (MET)

The base's ``head_valid`` registers that the limit flops stand in for are
SDFHx4 cells of SLVT on the same clock arrival (340.3 ps), with 51 ps from
clock to QN. The spare flop is an SDFHx1 of LVT and takes 86.9 ps, and the
AOI22 adds 69.8 ps in pipe 0, where it stands 11.6 um from its flop and
drives 8.2 fF with a slew of 113 ps. Pipe 1's flop and AOI22 take 80.7 and
44.6 ps, 1.8 um apart. The script places every gate of a pipe by the same
mean place of the pipe's hooks, so pipe 0's AOI22 went to group 68 while
spare_23_aoi22x1_8, 3.0 um from the flop, stayed free. Sign-off passes
both revisions, and the first change's cost in pipe 0 stands open in the
README. runs/respin_trial_3.rst places the AOI22 by its own hooks, the limit
flop next to it and the limit gate next to the flop. On this base that
leaves +66.3 and +102.3 ps through ``head_first`` in respin1, with the slack
and electrical groups of sign-off and the own checks passing. It is not part
of release 1.2.

Own checks
==========

``make own-checks-respin`` ran for each revision within the same ``make
signoff`` and passed, with the results below.

====================================  ===================  ===================
Check                                 respin1              respin
====================================  ===================  ===================
Four-state reset, patched RTL and     5 control outputs    the same
routed netlist                        known 5 cycles
                                      after release
Cells, SLVT share, spares             64.7%, 7.5%, 897     the same
Clock insertion and skew at SS        331 / 57 ps          331 / 57 ps
Scan shift, 16 chains                 18,857 flops         the same
Input hold, 60 cases                  +11.72 ps worst      the same
Layer XOR against the base            no difference on     no difference on
                                      40 layers            40 layers
Spare-cell map                        26 gates, map        26 and 10 gates,
                                      written again,       map written again,
                                      as committed         as committed
Model of the patched tree             33 unit tests        34 unit tests
Proofs of the spare gates             grant limit, 25      grant limit 25,
                                      pairs equal; fails   blackhole 14 pairs
                                      on its wrong gate    equal; each fails
                                                           on its wrong gate
Grant bench                           14 of 14             15 of 15
Equivalence with the patched RTL,     equivalent           equivalent
synthesis, layout and spares jobs
Views, model check                    7,344 figures        7,344 figures
                                      within the bar, 12   within the bar, 12
                                      listed by port       listed by port
====================================  ===================  ===================

The spare maps that this run wrote equal those of 57da37d, which an earlier
build of the same inputs wrote.
