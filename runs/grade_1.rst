=====================================
Run grade_1: timing closure at 689 ps
=====================================

The 1.45 GHz grade times the same layout at 689 ps. The release 1.2 layout
was first judged at that period by the sign-off command's slack, power and
ir groups with signoff/gelada_rru_1450.toml (run ``so1450_r12``). Paths were
then read by class with scripts/path_classes.tcl and by memory with
scripts/memory_clocks.tcl, both in OpenROAD on the sign-off database with its
SS parasitics and the functional constraints of the grade. Three layouts
followed, each built from synthesis and judged by the slack and
electrical groups at 689 ps.

Release 1.2 at 689 ps
=====================

Setup at SS read -23.3 ps, and 38 of 41,758 endpoints missed by 184 ps in
all. Hold, power (241.3 mW) and IR drop (VDD 2.99%, VSS 2.83%) passed::

    fail setup/func/SS: -0.023281 ns (at least 0), g_pipe[1].u_pipe.u_level_7.b_stride[1]$_DFF_P_/QN
      to g_pipe[1].u_pipe.u_level_8.u_mem.u_macro/addr_in[5]; 38 of 41758 endpoints miss, by 0.1839 ns in all

The misses fall in three classes: the decode cycle into a trie macro's
address (-23.3 ps), the read cycle of two trie levels (-8.6 ps) and the
result ready input (-4.4 ps).

The worst decode path shows the cause. Its logic after the SLVT stage
register is SLVT throughout, but the last XOR drives the macro address through
two hold buffers (``hold11839``, ``hold11840``, 68.2 ps) that the routed-layout
repair put in for the macro's 50 ps address hold at 740 ps. Synthesis and
every repair step aimed at 740 ps, so the path was left with its +27.7 ps and
no more. The memory clocks were not a cause. Each macro's clock leads its
earliest capture register as the tree's rule sets it, and leading further
would have moved time from the decode cycle into the read cycle, both of
which missed.

Fix
===

The layout mode now closes against the faster grade
(constraints/gelada_rru.sdc: ``speed_grade`` 1450 unless a sign-off mode
names 1350), so synthesis maps and the placement, clock-tree, global-route
and routed-layout repairs size for 689 ps. Nothing else in the timing flow
changed. No pipeline stage was added, no logic moved across a register and the
memory clock rule is unchanged. The head_first reserve rose to 140 ps in the
same file.

The same decode path in the final layout (run ``so_g4_1450``) reads +51.0 ps.
The data reaches the address 56.0 ps earlier (874.2 against 930.2 ps). The
two hold buffers are gone, and synthesis at 689 ps rebuilt the cone, which
now has 15 cells after the register in place of 17. The capture clock also
shares more of the tree with the launch (reconvergence credit 26.9 against
16.4 ps)::

    1.2:  _060566_/Y (XOR2x2_ASAP7_75t_L)  861.5 -> hold11839 888.2 -> hold11840 929.7 -> addr_in[5] 930.2   slack -23.3
    1.3:  _060712_/Y (XOR2x2_ASAP7_75t_L)  873.0 -> addr_in[5] 874.2                                      slack +51.0

The synthesized netlist grew from 55,943 to 56,122 cells (FLOW-040 of the
synthesis log: the clock of 689 ps met with 5 ps to spare by its layout
estimate). The SLVT share and hold buffers of the final layout are in
runs/signoff_9.rst.

Layouts
=======

Each layout was built whole on the commit named and judged at 689 ps by the
sign-off command's slack and electrical groups. The flow's own final report
is given beside it.

=======  ==============================================  ==============  ==============  ============
Layout   Change                                          Flow setup /    Sign-off        Sign-off
                                                         hold (ps)       setup (ps)      hold (ps)
=======  ==============================================  ==============  ==============  ============
g1       layout mode at 689 ps, head_first reserve 140   +6.7 / +9.5     +6.5            +3.9
g2       g1 and SLVT spare groups beside the merges      +3.3 / +4.1     +6.4            +4.1
g3       g2, merge groups centred on the queue heads,    +11.0 / +4.8    +16.1           +2.9
         M7 straps over the register files
g4       g3, memories within 44 ps of the latest         +9.9 / +4.2     +10.0           +4.0
         register heads at the tree, in place of 48
=======  ==============================================  ==============  ==============  ============

g4 is the release 1.3 base. The centring of the merge groups and the grid
change are in runs/respin_6.rst and runs/ir_1.rst. Neither was aimed at the
paths above, and the setup differences between g2, g3 and g4 are layout
variation of the same netlist. g3 met every sign-off check at 740 ps in a
whole run with --record (SIGNOFF PASS, setup +67.1 ps), but the project's
clock check read 62.3 ps of skew at SS over flops and macro clock pins,
against 60 ps. Its earliest sinks were three memory clock pins (269.8 to
272.3 ps, early) and its latest a leaf of trie level 4 (332.1 ps, late).
The tree's clock equalizing bounds the memories' lead against the latest
register heads at 48 ps, and the extracted layout had come out 5 to 9 ps
above that bound before (runs/recovery_1.rst) but 14 ps above it at 689 ps.
g4 rebuilt the tree from the same placement with the bound at 44 ps and
read 54.2 ps. The whole run of g3 at 689 ps was stopped by the machine's
out-of-memory killer when it ran beside the run at 740 ps on all cores, and
was not repeated on g3.

Paths by class
==============

The table gives the worst setup slack of each class at SS and 689 ps, in ps,
on the release 1.2 layout and on g4.

=============================================  =========  =========
Class                                          1.2        1.3 (g4)
=============================================  =========  =========
Trie read cycle (macro to stage register)      -8.6       +20.4
Trie decode cycle (into a trie macro)          -23.3      +24.3
Context and result memories, inputs            +29.8      +64.7
Context and result memories, read data         +149.7     +157.8
Merge and recirculation queue                  +21.3      +49.5
Through head_first                             +119.4     +171.6
Request inputs                                 +34.8      +45.7
Request ready output                           +50.7      +75.8
Result outputs                                 +65.1      +75.6
Result ready input                             -4.4       +10.0
Exception outputs                              +75.6      +115.6
Exception ready input                          +13.3      +28.1
APB inputs                                     +4779.4    +4766.6
APB outputs                                    +5126.1    +5177.4
Reset inputs                                   +558.0     +530.5
Crossing pclk to clk                           +51.7      +110.5
Crossing clk to pclk                           +453.2     +452.7
=============================================  =========  =========

The result ready input met at 689 ps in every layout closed at that period
(+6.5, +6.4, +16.1 and +10.0 ps). Its path runs from the port into the output
queue's load and shift, whose clock gate enables it ends on. The RTL was
therefore left as it is, and the streams' cycle behaviour is unchanged.

Memories
========

The table repeats that of runs/memory_clock_1.rst at 689 ps. "Late" is the
macro's clock arrival less that of its earliest capture register (negative
is earlier), "Read" the worst read-path slack and "Input" the worst slack into
the macro's address, data and enable pins, all in ps at SS.

========================  ==========  ==========  ==========  ==========  ==========  ==========
Memory                    Late, 1.2   Read, 1.2   Input, 1.2  Late, 1.3   Read, 1.3   Input, 1.3
========================  ==========  ==========  ==========  ==========  ==========  ==========
g_pipe[0].u_ctx_mem            -11.0       283.3        33.4       -12.1       264.7        70.9
g_pipe[0].u_level_1            -22.4        17.8       116.7         0.6        26.5       171.6
g_pipe[0].u_level_2            -21.9         9.3        24.3       -10.3        20.4        42.5
g_pipe[0].u_level_3             -9.6        17.4        -5.9       -12.0        44.8        34.0
g_pipe[0].u_level_4            -10.6        12.8        14.5       -20.8        36.2        32.1
g_pipe[0].u_level_5             -9.8        25.4         1.4       -13.9        30.0        33.1
g_pipe[0].u_level_6             -1.5        14.6        10.5       -10.3        44.7        35.8
g_pipe[0].u_level_7            -24.2        22.9         8.9       -16.7        28.4        42.1
g_pipe[0].u_level_8            -21.2        -8.6         9.0       -14.8        34.7        26.9
g_pipe[0].u_root               -25.2       304.3        62.5        -2.1       275.5       108.0
g_pipe[0].u_target             -22.2       358.9        -4.5        -4.5       339.7        24.3
g_pipe[0].u_res_mem             -8.5       183.1        29.8       -10.8       157.8        64.7
g_pipe[1].u_ctx_mem            -16.7       305.2        34.7        -0.4       270.3        95.5
g_pipe[1].u_level_1             -9.6        -7.1       182.2       -13.3        28.7       178.6
g_pipe[1].u_level_2            -22.7        25.9        11.9        -1.5        32.3        32.4
g_pipe[1].u_level_3              2.1        22.8        -5.2        -6.9        21.5        43.1
g_pipe[1].u_level_4             -5.2        -2.0       -15.6       -18.1        33.7        27.9
g_pipe[1].u_level_5            -21.7         7.7        12.5        -5.2        37.0        31.0
g_pipe[1].u_level_6            -10.7        11.1       -12.4       -10.5        39.4        28.9
g_pipe[1].u_level_7             -6.4        18.5        15.6       -20.7        37.6        35.2
g_pipe[1].u_level_8            -10.9        28.9       -23.3       -17.4        28.1        31.7
g_pipe[1].u_root               -19.7       304.7        55.8        -6.4       276.0       131.9
g_pipe[1].u_target             -25.2       356.8       -18.0       -12.3       344.3        27.3
g_pipe[1].u_res_mem            -14.6       149.7        32.0         1.3       157.9        91.7
u_encap                        -17.6       293.8       116.9        -7.4       293.3       143.4
========================  ==========  ==========  ==========  ==========  ==========  ==========

At the tree each memory is brought no later than its earliest capture
register and at most 20 ps before it. After the repairs that follow the tree,
the leads read +2.1 to -25.2 ps on 1.2 and +1.3 to -20.8 ps on 1.3. Two
memories of 1.3 (pipe 0 level 4, pipe 1 level 7) stand up to 0.8 ps more than
20 ps ahead, and both have read and input slack of 32 ps or more.

Not checked
===========

The input column of runs/memory_clock_1.rst held only the single-bit inputs
of each macro, since the script looked up the bus pins by escaped bit names
that matched no member. The script now takes the pins from the timer by cell
and fails if it finds fewer than the layout connects, and both columns above
come from it. The figures of runs/memory_clock_1.rst were not taken again.
