============================================================
Run signoff_7: whole sign-off of the release 1.1 base
============================================================

A clean checkout of commit 86d1f85, with build/ linked to an empty folder,
ran ``make signoff SIGNOFF_FLAGS=--record``. Against release 1.0 the layout
flow changed in its hold repair and clock equalizing (runs/recovery_1.rst),
and ``make signoff`` now builds, signs off and checks both respin revisions.
The RTL, constraints, floorplan, pins, macros, grid, scan chains and spares
did not change. This record is the base's part. The respins' part is
runs/respin_4.rst.

The sign-off command gave SIGNOFF PASS for gelada_rru:

::

    SIGNOFF PASS gelada_rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The worst paths of the run are these:

::

    setup/func/SS: 0.017752 ns, g_pipe[0].u_pipe.u_level_8.b_stride_bits[1]$_DFF_P_/QN to g_pipe[0].u_pipe.u_target.u_mem.u_macro/addr_in[7]
    hold/func/FF:  0.003456 ns, s_req_tdata[67] to u_ingress.in_word[67]$_DFF_P_/D
    hold/func/TT:  0.011581 ns, s_req_tdata[67] to u_ingress.in_word[67]$_DFF_P_/D

The routed DEF is byte for byte the layout of trial e10 of
runs/recovery_1.rst. The figures of release 1.0 (signoff_6) and of this run
are set side by side below.

==================================  ============  ============
Figure                              signoff_6     signoff_7
==================================  ============  ============
Synthesized cells                   55,943        55,943
Placed cells                        72,736        67,980
Cell area (um2)                     12,095        11,686
Utilization of the final layout     65.4%         64.7%
Hold buffers                        5,714         2,155
Setup WNS, SS (ps)                  +13.6         +17.8
Hold WNS, FF (ps)                   +6.3          +3.5
Power, TT on the workload (mW)      228.2         225.1
Macros (mW)                         163.7         163.7
Clock network (mW)                  20.4          17.9
Sequential (mW)                     29.5          29.6
Combinational (mW)                  14.5          13.8
Leakage (mW)                        3.3           3.3
IR drop, VDD (%)                    2.80          2.79
Sign-off clock insertion (ps)       327           320
Sign-off clock skew (ps)            30.7          30.5
Insertion over flops and macros,    343 / 55      334 / 53
SS, and skew (ps)
Wire length (um)                    821,230       828,343
Router violations                   0             0
==================================  ============  ============

The project's own checks of the base passed: floorplan and utilization (63.4%
placed, 64.7% of the core in the final layout), SLVT 7.9% of 67,980 logic
cells with 897 spares in 69 groups, clock insertion and skew at most 334 ps
and 53 ps over flops and macro pins (SS 334/53, FF 217/38, TT 260/43), scan
shift through all 16 chains (18,857 flops, each pattern out after exactly its
chain's length), and the four-state reset check on the RTL and the routed
netlist (5 control outputs known 5 cycles after release).

Hold at FF is the figure that moved against release 1.0. Its worst end is the
request port ``s_req_tdata[67]`` at its ingress register, which the flow
repairs with 5 ps more margin than the constraints ask for, since sign-off
times input ports from a register near the clocks' mean arrival
(runs/recovery_1.rst). The flow read +5.1 ps for the worst hold end of the
layout, and sign-off +3.5 ps.
