==============================================
Run merge_slack_1: room for the respin changes
==============================================

The specification keeps at least 100 ps of setup slack at SS on the merge's
slot choice for the first respin change. Placement (place_1) had shown the merge
select at -4.1 ps, and no later run reported it. The paths that the two changes
alter were reported by end point with OpenROAD on a sign-off run's database and
SS parasitics, with the functional constraints: the take-new condition from the
queue's head_valid and full registers, the slot select into the merge's slot
registers, head_pop into the queue, and the retirement status at the pass end.
Pipe 1's take depends on pipe 0's, so pipe 0's paths end in both pipes.

Before
======

On the layout of 986837d the take-new paths had about 50 ps and the slot
select about 19 ps, short of what the first change needs. The second change
had hundreds of ps.

Cause and fix
=============

Nothing asked the layout for the room. Flat synthesis also left no net that a
metal change could take over, so the change would have had to cut into the
synthesized take logic. The base RTL now names the queue head's claim on the
slot, ``head_first``, under keep and dont_touch in rru_merge, and keeps
``head_pop`` (commit 88d13d3, a change after freeze with this report as its
reason, function unchanged). The layout holds both nets against repair, and
the layout mode keeps 100 ps of setup slack on every path through
``head_first`` (a set_max_delay of 640 ps in constraints/gelada_rru.sdc, layout
mode only). Twelve spare groups ring the two merges, placed after the full
global placement (flow/spare_cells.tcl); the first placement had put such
groups 60 um from where the merges settled.

After
=====

The table gives the worst slack in ps at SS, pipe 0 and pipe 1, on the layout of
986837d and on the base of signoff_5 (clean build of df3b642), which carries the
reserve and the spare groups.

====================================  ===============  ===============
Paths                                 986837d          df3b642
====================================  ===============  ===============
Through head_first                    (no such net)    +166.5 / +167.8
Take from head_valid                  +53.8 / +59.4    +166.5 / +167.8
Take from full                        +47.2 / +46.5    +113.9 / +113.3
Slot select                           +18.6 / +18.7    +69.9 / +78.8
Merge clock gate enable               +131.2 / +127.3  +115.2 / +126.4
head_pop into the queue count         +285.3 / +200.1  +219.9 / +167.6
Retirement status (second change)     +412.3 / +387.5  +430.0 / +429.1
====================================  ===============  ===============

The slot select stays under 100 ps, on paths from the write token and the
queue's read pointer that the first change does not touch (the token's
priority and the queue head's data are unchanged). No path through
``head_first`` has less than the reserve. How much of it the change spends is
in runs/respin_trial_1.rst.
