============================================================
Run signoff_8: whole sign-off of the release 1.2 base
============================================================

A clean checkout of commit 57da37d, with build/ linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS="--record --release"``. The sign-off
command refused the two flags together, and each of its three runs ended at
once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The other steps of ``make signoff`` ran as usual, synthesis and the three
layouts before it, and the own checks and the views after it. ``make
signoff-runs SIGNOFF_FLAGS=--release`` then ran the three sign-off runs one
after another on the same build. Their record check compares with
runs/signoff.csv of 57da37d, which ``signoff run --record`` wrote from an
earlier build of the same inputs. The routed DEF of each of the three
layouts is byte for byte the same in both builds (SHA-256 a43f7992... for
the base, ebab24ad... for respin1 and 3f5c1395... for respin), and so is the
synthesized netlist.

Against release 1.1 the layout flow changed in two places
(runs/input_hold_1.rst): the layout mode gives the data inputs their driver
for setup only, so that hold repair sees no driver, and the routed-layout
ECO reads the constraints again on its extraction. ``make signoff`` now also
builds the hand-off views of all three layouts and checks each timing model
against its layout. The RTL, the func and shift constraints, floorplan,
pins, macros, grid, scan chains and spares did not change, and the
synthesized netlist is byte-identical. This record is the base's part. The
respins' part is runs/respin_5.rst, and the release bars' output of all
three runs is in runs/release_3.rst.

The sign-off command gave SIGNOFF PASS for gelada_rru under the release
bars:

::

    SIGNOFF PASS gelada_rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s

The worst paths of the run are these:

::

    setup/func/SS: 0.027719 ns, g_pipe[1].u_pipe.u_level_7.b_stride[1]$_DFF_P_/QN to g_pipe[1].u_pipe.u_level_8.u_mem.u_macro/addr_in[5]
    hold/func/FF:  0.003298 ns, g_pipe[1].u_pipe.u_target.a_key[110]$_DFF_P_/QN to g_pipe[1].u_pipe.u_target.out_key[126]$_DFF_P_/SI
    hold/func/TT:  0.011905 ns, g_pipe[1].u_pipe.u_level_3.b_stride_bits[2]$_DFF_P_/QN to g_pipe[1].u_pipe.u_level_3.a_best[4]$_DFF_P_/SI

The worst hold end is no longer a request port but a scan link, whose flops
share a clock gate's leaf. The figures of release 1.1 (signoff_7) and of
this run are set side by side below. Cells, hold buffers and clock cells are
from ``make cell-origin`` on each layout, the rest from sign-off.

==================================  ============  ============
Figure                              signoff_7     signoff_8
==================================  ============  ============
Synthesized cells                   55,943        55,943
Placed cells                        67,980        67,922
Cell area (um2)                     11,686        11,697
Utilization of the final layout     64.7%         64.7%
Hold buffers                        2,155         2,180
Of them: memory inputs              901           691
Of them: input ports                335           524
Of them: register to register,      885           924
other head
Of them: behind logic               20            27
Of them: scan links                 14            14
Clock tree cells                    3,810         3,704
Setup WNS, SS (ps)                  +17.8         +27.7
Setup WNS, TT (ps)                  +117.2        +123.0
Setup WNS, FF (ps)                  +162.7        +164.5
Hold WNS, SS (ps)                   +18.3         +14.8
Hold WNS, TT (ps)                   +11.6         +11.9
Hold WNS, FF (ps)                   +3.5          +3.3
Worst input hold at FF, with /      +3.2 / -3.6   +14.9 / +11.3
without port drivers (ps)
Power, TT on the workload (mW)      225.1         225.0
Macros (mW)                         163.7         163.7
Clock network (mW)                  17.9          17.8
Sequential (mW)                     29.6          29.6
Combinational (mW)                  13.8          13.9
Leakage (mW)                        3.3           3.3
IR drop, VDD / VSS (%)              2.79 / 2.63   2.79 / 2.63
Sign-off clock insertion (ps)       320           316
Sign-off clock skew (ps)            30.5          32.4
Insertion and skew over flops and   334 / 53      331 / 57
macros, SS (ps)
Insertion and skew, FF / TT (ps)    217 / 38,     216 / 38,
                                    260 / 43      258 / 44
Wire length (um)                    828,343       828,651
Router violations                   0             0
==================================  ============  ============

The input hold figures are those of make check-input-hold with the sign-off
run's parasitics (runs/input_hold_1.rst). The layout differs from release
1.1 from the hold repair on, so the memories' hold buffers and the clock
tree moved as well. The skew over flops and macro pins at SS rose by 4 ps
and stays within the 60 ps limit.

The project's own checks of the base passed: floorplan and utilization
(63.4% placed, 64.7% of the core in the final layout), SLVT 7.5% of 67,922
logic cells with 897 spares in 69 groups, clock insertion and skew at most
331 ps and 57 ps over flops and macro pins (SS 331/57, FF 216/38, TT
258/44), scan shift through all 16 chains (18,857 flops, each pattern out
after exactly its chain's length), the four-state reset check on the RTL and
the routed netlist, and hold at every input port in 60 cases of group, mode,
corner and driver (worst +11.72 ps with the flow's extraction, ``paddr[11]``
at FF without a driver).

Views and their model check
===========================

The views of the base, respin1 and respin were built by the same ``make
signoff`` (``make views`` and ``make views-respin``), each with its timing
models checked port by port against its routed layout (runs/model_check_1.rst
describes the check). All three passed with 7,344 figures at SS, TT and FF
within the bar of 1% or 0.5 ps, and the setup of ``rst_n`` and ``presetn``
listed by port for the synchronizers' clock latency, which a Liberty arc
cannot leave out. The largest differences, model less flat, in ps, are the
same in the three layouts to 0.01 ps and are given for the base.

======  =====================  =====================  =====================
Corner  Setup, hold            Clock-to-output,       Clock tree path
                               late / early
======  =====================  =====================  =====================
SS      +0.04, +0.01           +0.59 / -0.63          +0.00
TT      +0.04, -0.01           +0.43 / -0.31          +0.01
FF      +0.04, +0.01           +0.42 / -0.25          -0.01
======  =====================  =====================  =====================

Each corner compares 514 setup and 514 hold figures of the inputs, 706 late
and 706 early clock-to-output figures and 8 clock tree figures. The largest
clock-to-output differences lie at ``scan_out`` and at ``prdata`` and
``m_res_tdata`` bits, within the bar of their figures (5.4 and 3.2 ps at
SS). Their cause was not traced.
