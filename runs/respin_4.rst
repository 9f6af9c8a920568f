=============================================================
Run respin_4: both respin revisions on the release 1.1 base
=============================================================

The clean ``make signoff SIGNOFF_FLAGS=--record`` of commit 86d1f85 that
signoff_7 records went on to build both respin revisions on its base: the
patched tree, its synthesis and the metal change of flow/respin_eco.tcl for
respin1 (the grant limit alone) and respin (the grant limit and the
blackhole), with the scripts of release 1.0. It then ran the sign-off
command on each. respin1 had its own configuration for the first time
(signoff/gelada_rru_respin1.toml, with the same locked limits and frozen
table), so its run wrote its first row of runs/signoff.csv. Both revisions
were signed off:

::

    SIGNOFF PASS gelada_rru_respin1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The main figures of the two runs are given below beside the base's.

==================================  ===========  ===========  ===========
Figure                              Base         respin1      respin
==================================  ===========  ===========  ===========
Setup WNS, SS (ps)                  +17.8        +17.8        +17.8
Hold WNS, FF (ps)                   +3.5         +3.3         +3.4
Cells added, removed, moved,        n/a          0            0
resized
Frozen items with changes           n/a          0 of 11      0 of 11
Nets routed again                   n/a          44           63
Synthesized cells                   55,943       55,679       55,637
Power, TT on the workload (mW)      225.1        225.1        225.2
IR drop, VDD / VSS (%)              2.79 / 2.63  2.79 / 2.63  2.79 / 2.63
Router violations                   0            0            0
==================================  ===========  ===========  ===========

The worst setup path of all three is the base's path into the address of
pipe 0's target memory. The worst hold end of all three is the request port
``s_req_tdata[67]`` at its ingress register at FF.

Spares and changed paths
========================

This repeats the table of runs/respin_trial_1.rst on the release 1.1 base.
The spare groups stand where they stood on the base of signoff_5,
and the merges' hooks moved by about 1 um. The script realizes the gates in
the order of eco/grant_limit.v, pipe 0 first and in each pipe the four ring
flops before the limit flop, each on the nearest free spare to its pipe's
hooks. Pipe 0 took a flop of group 67 that the respin of signoff_5 had left
to pipe 1, so pipe 1's limit flop, realized last, went to group 66, 15.7 um
from its hooks and 19.5 um from the AOI22 that it drives (9.1 and 10.0 um on
the base of signoff_5). Both revisions took the same spares for the first
change. The farthest spare of each change and pipe, the nets routed again and
the router's violations are listed below.

==========  ==================  ==================  ============  ==========
Revision    Grant limit, pipe   Blackhole, pipe 0   Nets touched  Router
            0 / pipe 1 (um)     / pipe 1 (um)                     violations
==========  ==================  ==================  ============  ==========
respin1     11.6 / 15.7         (not in respin1)    37            0
respin      11.6 / 15.7         4.7 / 4.4           59            0
==========  ==================  ==================  ============  ==========

The script touched 37 and 59 nets. Sign-off counts 44 and 63 nets whose
wiring changed, since the router also moves neighbouring wires. In each pipe
the farthest spare of the first change is the limit flop, and
that of the second the status inverter. The router began with 12 violations
in both revisions and ended its third pass with none.

The worst setup slacks in ps at SS, pipe 0 / pipe 1, with sign-off's
parasitics and the functional constraints, are given below against the same
paths of the base. scripts/respin_slack.tcl took them from each sign-off
run's database and SS parasitics. The first row holds the paths through
``head_first`` on the base and those from the limit flop through it on the
respins.

===========================================  ===============  ===============  ===============
Paths                                        Base             respin1          respin
===========================================  ===============  ===============  ===============
Through head_first (respin: the limit flop)  +168.0 / +166.9  +83.1 / +68.0    +81.5 / +67.8
Take from the queue's head_valid             +168.0 / +166.9  +124.2 / +130.9  +124.3 / +130.9
head_pop into the queue count                +177.4 / +183.6  +128.2 / +110.3  +125.0 / +108.7
Retirement status (second change)            +424.5 / +429.5  +424.5 / +429.5  +406.7 / +413.1
===========================================  ===============  ===============  ===============

The base keeps 168.0 and 166.9 ps through ``head_first``, so the 100 ps
reserve holds. The first change spends 85 and 99 ps of it in respin1 and 87
and 99 ps in respin. On the base of signoff_5 it spent 99 and 81 ps, so the
pipe left with about 1 ps of the reserve is now pipe 1, whose limit flop went
farther, and no longer pipe 0. The second change loads the QN nets of the
target registers, which costs the retirement status 16 to 18 ps, and its new
path into ``end_status[2]`` has +503.3 / +510.2 ps. The flow's final
extraction gives 2 to 9 ps less on these paths (through ``head_first``,
+163.9 / +164.4 ps on the base and +76.2 / +59.7 ps in respin1), so by the
flow's figures pipe 1 spends 105 ps. The script places the gates of a pipe
in file order, with the four ring flops ahead of the limit flop that sits on
the critical path, so the limit flop takes what is left. Placing each limit
flop first would likely win the margin back. That was not tried.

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
Cells, SLVT share, spares             64.7%, 7.9%, 897     the same
Clock insertion and skew at SS        334 / 53 ps          334 / 53 ps
Scan shift, 16 chains                 18,857 flops         the same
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

eco/spare_registers.txt served both revisions as it is, although the first
change now takes other spare flops than on the release 1.0 base. The spare
maps of both revisions (doc/spare_cells_respin1.rst and doc/spare_cells.rst)
were written again by this run.
