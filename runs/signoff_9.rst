============================================================
Run signoff_9: whole sign-off of the release 1.3 base
============================================================

The clean build of runs/release_4.rst ran the sign-off command on the base
at both grades, signoff/gelada_rru.toml at 740 ps and
signoff/gelada_rru_1450.toml at 689 ps, each a whole run with ``--record``:

::

    SIGNOFF PASS gelada_rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_1450: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Against release 1.2 the layout mode closes against 689 ps, so synthesis and
every repair size for the faster grade (runs/grade_1.rst). The spare groups
beside the merges are SLVT and centred on the queue heads, the respin takes
its ``head_first`` cells from them (runs/respin_6.rst), the register files
have a pair of M7 straps (runs/ir_1.rst), and the tree keeps the memories
within 44 ps of the latest register heads. The RTL, the func and shift
constraints of 740 ps, floorplan, pins, macros, scan chains and the spares'
number and spread did not change.

The worst paths of the two runs are these:

::

    gelada_rru       setup/func/SS: 0.061029 ns      hold/func/FF: 0.003965 ns
    gelada_rru_1450  setup/func/SS: 0.010029 ns, m_res_tready to u_encap.filled[2]$_DFF_P_/D
                     hold/func/FF:  0.003965 ns

Figures
=======

The figures of release 1.2 (signoff_8 at 740 ps, and its layout judged at
689 ps by the slack, power and ir groups, run ``so1450_r12``) and of this run
are set side by side below. Cells, hold buffers and clock cells are from
``make cell-origin`` on each layout, insertion and skew over flops and macro
pins from scripts/clock_report.tcl, the rest from sign-off.

==================================  ============  ============  ============  ============
Figure                              1.2, 740 ps   1.2, 689 ps   1.3, 740 ps   1.3, 689 ps
==================================  ============  ============  ============  ============
Synthesized cells                   55,943                      56,097
Placed cells                        67,922                      69,841
Cell area (um2)                     11,697                      11,859
Utilization of the final layout     64.7%                       65.0%
SLVT share of logic cells           7.5%                        13.3%
Hold buffers                        2,180                       2,998
Of them: memory inputs              691                         1,292
Of them: input ports                524                         485
Of them: register to register,      924                         1,167
other head
Of them: behind logic               27                          34
Of them: scan links                 14                          20
Clock tree cells                    3,704                       3,770
Setup WNS, SS (ps)                  +27.7         -23.3         +61.0         +10.0
Setup WNS, TT (ps)                  +123.0        +72.0         +144.9        +93.9
Setup WNS, FF (ps)                  +164.5        +113.5        +185.3        +134.3
Hold WNS, SS (ps)                   +14.8         +14.8         +15.7         +15.7
Hold WNS, TT (ps)                   +11.9         +11.9         +9.5          +9.5
Hold WNS, FF (ps)                   +3.3          +3.3          +4.0          +4.0
Power, TT on the workload (mW)      225.0         241.3         226.0         242.3
Macros (mW)                         163.7         175.6         163.7         175.6
Clock network (mW)                  17.8          19.1          17.9          19.2
Sequential (mW)                     29.6          31.8          29.7          31.8
Combinational (mW)                  13.9          14.9          14.7          15.7
Leakage (mW)                        3.3           3.3           3.3           3.3
IR drop, VDD / VSS (%)              2.79 / 2.63   2.99 / 2.83   2.03 / 2.11   2.17 / 2.27
Sign-off clock insertion (ps)       316                         317
Sign-off clock skew (ps)            32.4                        30.0
Port registers about the mean (ps)  11.0                        14.6
Insertion and skew over flops and   331 / 57                    334 / 54
macros, SS (ps)
Insertion and skew, FF / TT (ps)    216 / 38,                   216 / 36,
                                    258 / 44                    259 / 42
Wire length (um)                    828,651                     829,980
Router violations                   0                           0
==================================  ============  ============  ============  ============

Hold is the same at both grades, since the period enters no hold check. The
worst paths by class at 689 ps and the memories' read and address slack are
in runs/grade_1.rst.

Hold buffers
============

The hold buffers grew by 818 against release 1.2, 601 of them at the
memories' inputs and 243 between registers on other clock heads, while 39
fewer serve the request ports. The layouts of runs/grade_1.rst show the
cause. Closing at 689 ps alone, on the same tree rules as release 1.2, gave
2,190 (g1). The SLVT spare groups and the M7 straps brought 2,265 and 2,363
(g2, g3). Bringing the memories within 44 ps of the latest register heads in
place of 48 gave 2,998 (g4) from the same placement, 302 more at the memory
inputs and 372 more between heads. With less lead, more memory inputs need a
buffer for their 50 ps hold. Why the buffers between heads grew as well was
not traced. That bound was
the one change that brought the skew over flops and macro pins at SS from
62.3 ps to 54.2 ps, under the 60 ps limit. The buffers take 240 um2 and
1.07 mW of the 226.0 mW. A bound that spares the buffers, by delaying only
the memory heads that set the skew, was not tried.

Own checks
==========

The project's own checks of the base ran in the same ``make signoff`` and
passed: floorplan and utilization (63.4% placed, 65.0% of the core in the
final layout), SLVT 13.3% of 69,841 logic cells with 897 spares in 69 groups,
clock insertion and skew at most 334 ps and 54 ps over flops and macro pins
(SS 334/54, FF 216/36, TT 259/42), scan shift through all 16 chains (18,857
flops, each pattern out after exactly its chain's length), the four-state
reset check on the RTL and the routed netlist, and hold at every input port
in 60 cases of group, mode, corner and driver (worst +5.38 ps with the flow's
extraction, ``scan_in[7]`` at FF without a driver, +7.71 ps with it). The
views of the three layouts and their checks are in runs/release_4.rst.
