==============================================================
Run respin_trial_3: head_first gates placed by their own hooks
==============================================================

Both respin revisions were built again on the release 1.2 base with the
metal-change script of commit 19b7609 (flow/respin_eco.tcl), and respin1
also with that of the commit before it, 87f4224. The base layout and the
respin trees and synthesis were those of the release build of 57da37d,
copied unchanged. Each build ran ``make respin-layout``, then the sign-off
command's slack and electrical groups (``--only slack,electrical``) and
scripts/respin_slack.tcl on the sign-off database. ``make own-checks-respin``
ran for both revisions of 19b7609.

Cause
=====

In runs/respin_5.rst every gate of a pipe was realized at the free spare
nearest the mean place of the pipe's hooks. Pipe 0's ``head_pop`` is driven
from about 60 um east of its queue head, so that mean lay 17 um from the
mean place of the queue's ``head_valid`` and ``full`` registers and the old
driver of ``head_first``. Pipe 0's AOI22 went to spare_68_aoi22x1_8, 21.5 um
from those three, and its limit flop to spare_23_sdfhx1_12, 11.2 um from the
AOI22. The first change then left only +39.3 ps through pipe 0's
``head_first`` in respin1.

Fix
===

The gate that takes over a base net is now realized first, at the free
spare nearest the mean place of its own ports' hooks. For the AOI22 these
are the old driver of ``head_first`` and the ``head_valid`` and ``full``
registers. Each flop that feeds such a gate is realized next, at the free
spare nearest the realized gate and the flop's own hooks, of which the limit
flops have none. The other cells that the flop drives come after it, at the
free spare nearest the realized flop. For the grant limit this is the limit
gate (OAI22) of each pipe. The rest are realized as before, by the mean
place of their part's hooks and in file order, and the cell lists keep the
file's order.

Commit 87f4224 placed the AOI22 and the limit flop alone in this way. The
limit flop then came 2.1 um from its AOI22, but pipe 0's limit gate stayed
on spare_68_oai22x1_9, 22.5 um from the flop. The flop's output load rose
from 4.7 to 8.1 fF, and its delay from clock to QN from 87.4 to 104.3 ps::

    Fanout    Cap   Slew  Delay   Time   Description
         3    8.1   88.8  104.3  447.6 v spare_65_sdfhx1_11/QN (SDFHx1_ASAP7_75t_L)
         6    4.7   82.3   57.3  505.0 ^ spare_65_aoi22x1_8/Y (AOI22x1_ASAP7_75t_L)

The path through pipe 0's ``head_first`` lost 2.8 ps. Commit 19b7609 adds the
limit gate beside the flop, and the same path reads::

    Fanout    Cap   Slew  Delay   Time   Description
         3    3.3   48.4   80.5  423.8 v spare_65_sdfhx1_11/QN (SDFHx1_ASAP7_75t_L)
         6    4.7   71.6   46.9  470.7 ^ spare_65_aoi22x1_8/Y (AOI22x1_ASAP7_75t_L)

against 87.4 and 68.9 ps for the flop and the AOI22 in respin_5.

Spares and changed paths
========================

The spares taken for the limit loop of each pipe are listed below. The
NAND, NOR and inverter gates of the grant limit and the 10 gates of the
blackhole kept their spares of respin_5. The ring flops took the flops
left over, in another assignment, and the farthest of them, pipe 1's ring 3
flop on spare_63_sdfhx1_12, stands 12.0 um from its part's hooks (10.7 um
in respin_5). The respin revision took the same spares for the grant limit
as respin1.

==========  ==================  ==================  ==================
Script      AOI22,              Limit flop,         Limit gate,
            pipe 0 / pipe 1     pipe 0 / pipe 1     pipe 0 / pipe 1
==========  ==================  ==================  ==================
respin_5    spare_68_aoi22x1_8  spare_23_sdfhx1_12  spare_68_oai22x1_9
            spare_65_aoi22x1_8  spare_65_sdfhx1_11  spare_65_oai22x1_9
87f4224     spare_65_aoi22x1_8  spare_65_sdfhx1_11  spare_68_oai22x1_9
            spare_67_aoi22x1_8  spare_67_sdfhx1_11  spare_65_oai22x1_9
19b7609     spare_65_aoi22x1_8  spare_65_sdfhx1_11  spare_65_oai22x1_9
            spare_67_aoi22x1_8  spare_67_sdfhx1_11  spare_67_oai22x1_9
==========  ==================  ==================  ==================

Distances in the next table are Manhattan distances in um between cell
centres, taken from the base layout. They give 11.2 and 2.1 um for the two
pairs of flop and AOI22 that runs/respin_5.rst gives as 11.6 and 1.8 um.
"Nets rewired" counts the nets whose routing in 6_final.def differs from the
base's.

==========  ==============  ==============  ==============  ============  ==========
Script      AOI22 to its    Limit flop to   Limit flop to   Nets          Router
            own hooks,      AOI22,          limit gate,     rewired,      violations
            pipe 0 / 1      pipe 0 / 1      pipe 0 / 1      respin1 /
                                                            respin
==========  ==============  ==============  ==============  ============  ==========
respin_5    21.5 / 3.2      11.2 / 2.1      11.7 / 1.6      46 / 65       0
87f4224     3.8 / 5.9       2.1 / 2.1       22.5 / 9.7      42 / (none)   0
19b7609     3.8 / 5.9       2.1 / 2.1       1.6 / 1.6       44 / 68       0
==========  ==============  ==============  ==============  ============  ==========

The queue heads of the two pipes stand side by side, so both AOI22s want
spare_65_aoi22x1_8. Pipe 0, realized first, takes it, and pipe 1's AOI22
goes to spare_67_aoi22x1_8, 5.9 um from its hooks. Both limit flops chain
their scan output to the flop beside them (1.3 um).

The worst setup slacks in ps at SS, pipe 0 / pipe 1, are given below. They
were taken by scripts/respin_slack.tcl from each sign-off run's database, SS
parasitics and effective functional constraints. The respin_5 columns are
the same script's output on the sign-off databases of the release build.

=======================================  ===============  ===============  ===============  ===============  ===============
Paths                                    respin1,         respin1,         respin1,         respin,          respin,
                                         respin_5         87f4224          19b7609          respin_5         19b7609
=======================================  ===============  ===============  ===============  ===============  ===============
Through head_first, from the limit flop  +39.3 / +92.7    +36.5 / +96.0    +66.3 / +102.3   +38.4 / +93.2    +66.3 / +101.8
Take from the queue's head_valid         +85.0 / +137.5   +112.3 / +133.6  +106.6 / +129.0  +84.1 / +138.2   +106.5 / +128.6
head_pop into the queue count            +141.1 / +78.4   +144.6 / +64.1   +136.9 / +92.4   +144.3 / +77.7   +136.6 / +92.5
Retirement status                        +424.2 / +425.5  +424.2 / +425.5  +424.2 / +425.5  +406.5 / +409.7  +406.6 / +409.7
Retirement status bit 2, D pin           no path          no path          no path          +478.1 / +499.1  +477.7 / +499.3
=======================================  ===============  ===============  ===============  ===============  ===============

The base keeps +170.4 and +171.8 ps through ``head_first``. With 19b7609
the first change spends 104.1 ps of it in pipe 0 and 69.5 ps in pipe 1 in
respin1, against 131.1 and 79.1 ps in respin_5, and 104.1 and 70.0 ps in
respin. Pipe 0 still spends 4 ps more than the 100 ps that the flow
reserves. Its path through ``head_first`` passes an inverter
(``_064121_``) that pipe 1's does not, and takes the rising edge of the
AOI22. Pipe 1's path from ``head_valid`` loses 8.5 ps in respin1 and
9.6 ps in respin and keeps +129.0 and +128.6 ps. With 87f4224 the path
from pipe 0's limit flop into pipe 1's queue count fell to +64.1 ps, and
with 19b7609 it keeps +92.4 ps.

Sign-off figures
================

The sign-off command's slack and electrical groups passed on every build,
and no other group was run::

    87f4224, respin1
    PASS  electrical   13 of 13 items passed, 487 s
    PASS  slack        36 of 36 items passed, 491 s
    figures: period_ns=0.74 setup_slack_ns=0.027707 hold_slack_ns=0.003298

    19b7609, respin1
    PASS  electrical   13 of 13 items passed, 425 s
    PASS  slack        36 of 36 items passed, 430 s
    figures: period_ns=0.74 setup_slack_ns=0.027725 hold_slack_ns=0.003298

    19b7609, respin
    PASS  electrical   13 of 13 items passed, 442 s
    PASS  slack        36 of 36 items passed, 446 s
    figures: period_ns=0.74 setup_slack_ns=0.027724 hold_slack_ns=0.003298

The worst setup slack stays +27.7 ps and the worst hold slack +3.3 ps, as in
respin_5.

Own checks
==========

``make own-checks-respin`` ran for each revision with the script of
19b7609 and passed, with the results below. The spare-cell maps of both
revisions were written again and are committed with this record, since the
limit loops took other spares.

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
                                      written again        map written again
Model of the patched tree             33 unit tests        34 unit tests
Proofs of the spare gates             grant limit, 25      grant limit 25,
                                      pairs equal; fails   blackhole 14 pairs
                                      on its wrong gate    equal; each fails
                                                           on its wrong gate
Grant bench                           14 of 14             15 of 15
Equivalence with the patched RTL,     equivalent           equivalent
synthesis, layout and spares jobs
====================================  ===================  ===================

``make respin-equivalence-fault`` ran for respin1 as well, since the
spare of pipe 0's AOI22 changed. It turned spare_65_aoi22x1_8 into an OAI22,
and the layout job ended with exit 1 (NOT-EQUIVALENT), as it must.

The patched trees were laid again by these checks, because tools/README.rst
had changed since the release build, and their synthesis ran again. It
gave byte-identical netlists for both revisions.

Not checked
===========

Only the slack and electrical groups of sign-off ran, so the frozen,
routing, DRC, LVS, power and IR checks of the new layouts were not run.
The respin revision was not built with 87f4224, and no own checks ran on
its layout of respin1. The paths of the ring flops, which took other
spares, were read only through sign-off's slack group. The base was not
rebuilt, and neither were the respin trees and their synthesis before the
sign-off runs.

Release 1.2 keeps the script of runs/respin_5.rst. The script of this trial
stands on the branch respin-trial3 (commits 87f4224 and 19b7609, with the
spare maps that its own checks wrote in 7dac264) for the next release, whose
whole sign-off must pass with it.
