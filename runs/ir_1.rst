==================================================
Run ir_1: static IR drop at 689 ps and the M7 pair
==================================================

Power is simulated over the workload at the signed-off period, so at 689 ps
every dynamic figure grows by 740/689, and the macros' per-macro power of the
IR estimate rises with it to 2.69 mW for each 256x128 and 1.62 mW for each
other macro (signoff/gelada_rru_1450.limits.toml). The release 1.2 layout was
judged at 689 ps by the sign-off command's power and ir groups with
signoff/gelada_rru_1450.toml (run ``so1450_r12``)::

    PASS  power        4 of 4 items passed, 1029 s
    PASS  ir           2 of 2 items passed, 1364 s
    figures: power_mw=241.33 period_ns=0.689

    VDD  Worstcase IR drop: 2.10e-02 V  Percentage drop  : 2.99 %
    VSS  Worstcase IR drop: 1.98e-02 V  Percentage drop  : 2.83 %

Drop map
========

The VDD map of that run is doc/ir_drop_release_1_2.png, drawn by
scripts/ir_map.py from the run's ir/VDD.voltage.csv with the macros and the
M9 straps of the layout. The three worst VDD points are the pins of the
register files in the column at x = 295.4 to 303.8 um.

===================  ==================  ==========
Instance             Node (um)           Drop (mV)
===================  ==================  ==========
g_pipe[1].u_ctx_mem  (299.571, 52.968)   20.96
g_pipe[0].u_ctx_mem  (299.571, 133.300)  20.71
g_pipe[0].u_res_mem  (299.571, 168.000)  20.37
===================  ==================  ==========

The worst VSS points are the same macros, 19.8 mV at g_pipe[0].u_ctx_mem.
The worst logic lies in the channel between the register files and the
encapsulation macro, 19.7 mV at (309.0, 134.7).

Cause
=====

A register file draws 9.6 mW at 689 ps, of which 8.0 mW is its Liberty power
and 1.62 mW the specification's figure, which is about 34 uW/um2 and seven
times the density of a 256x128 macro. Its column stands midway between two
pairs of the core's M7 straps (VDD at x = 285.1 to 285.7 and 306.7 to
307.3 um, 10.3 um from the column's west edge). Current came down M9, M8 and
M7 and then crossed up to 10 um of the 0.288 um M6 straps to reach the
register files' M5 straps and M4 pin bars.

The grid of the release 1.2 layout was read again in OpenROAD's
analyze_power_grid with the sign-off's layer resistances, its instance
powers and the M9 straps as sources. It gave the sign-off's 2.99% and 2.83%.
Making one group of layers a hundred times less resistive at a time gave the
VDD peak below, against 20.96 mV.

==========================  ==============
Layers made near ideal      VDD peak (mV)
==========================  ==============
M6 and V6                   11.1
M7 and V7                   16.2
M5 and V5                   17.2
M8, V8 and M9               18.0
M1 and M2 rails             18.1
V2 to V4                    18.6
==========================  ==============

M6 carries the largest share, which points at the distance from the M7
straps and not at the pitch of the grid as a whole.

Fix
===

flow/pdn.tcl adds one VDD/VSS pair of M7 straps (0.544 um wide and apart)
over the middle of each register file, in the register files' own macro
grid, with their offset taken from the macro's width. The pair is joined to
the M6 straps under it (cut pitch 0.078 um, as the core's M6 to M7
connections) and to the M8 straps across it. Nothing else in the grid
changed. On the release 1.2 layout the same analysis gave 2.21% and 2.33%
with the pair, and 2.08% and 2.33% with two pairs over each register file,
so the single pair was taken. M7 routing capacity fell by 0.3%, and global
routing of the new layout ended with the same 53 overflowing tracks as
without the pair. The respins keep the base's grid.

Result
======

The release 1.3 base (run release_4, a clean build of commit 389a60f) was
judged by the whole sign-off at both grades. Power is that of the workload at
TT, each macro at its Liberty power with the grade's per-macro figure added.

===========================  =============  =============  =============  =============
Figure                       1.2, 740 ps    1.2, 689 ps    1.3, 740 ps    1.3, 689 ps
===========================  =============  =============  =============  =============
Power (mW)                   225.0          241.3          226.0          242.3
Macros (mW)                  163.7          175.6          163.7          175.6
VDD drop (%)                 2.79           2.99           2.03           2.17
VSS drop (%)                 2.63           2.83           2.11           2.27
===========================  =============  =============  =============  =============

At 689 ps the worst VDD point is still the pin of g_pipe[1].u_ctx_mem at
(299.571, 52.968), now 15.2 mV (doc/ir_drop_release_1_3.png, drawn on the
scale of the release 1.2 map). The worst VSS point, 15.9 mV, is a logic cell
of the north edge. The respin revisions keep the base's grid (runs/respin_6.rst
gives their drop).

Not checked
===========

Current density is not judged, since the kit's technology LEF gives no
limits. The drop of the macros' inner grids is outside the abstract views
and not included.
