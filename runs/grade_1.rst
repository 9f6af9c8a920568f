=====================================
Run grade_1: timing closure at 689 ps
=====================================

The 1.45 GHz grade times the same layout at 689 ps. The release 1.2 layout
was first judged at that period by the sign-off command's slack, power and
ir groups with signoff/gelada_rru_1450.toml (run ``so1450_r12``). Paths were
then read by class with scripts/path_classes.tcl and by memory with
scripts/memory_clocks.tcl, both in OpenROAD on the sign-off database with its
SS parasitics and the functional constraints of the grade. Three layouts
followed, each built whole from synthesis and judged by the slack and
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

The same decode path in the final layout (run ``so_g3_1450``) reads +62.5 ps.
The data reaches the address 70.0 ps earlier (860.2 against 930.2 ps). The
two hold buffers are gone, and synthesis at 689 ps rebuilt the cone, which
now has 15 cells after the register in place of 17. The capture clock also
shares more of the tree with the launch (reconvergence credit 26.6 against
16.4 ps)::

    1.2:  _060566_/Y (XOR2x2_ASAP7_75t_L)  861.5 -> hold11839 888.2 -> hold11840 929.7 -> addr_in[5] 930.2   slack -23.3
    1.3:  _060712_/Y (XOR2x2_ASAP7_75t_L)  858.9 -> addr_in[5] 860.2                                      slack +62.5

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
=======  ==============================================  ==============  ==============  ============

g3 is the release 1.3 base. The centring of the merge groups and the grid
change are in runs/respin_6.rst and runs/ir_1.rst. Neither was aimed at the
paths above, and the 9.7 ps that g3 gained over g2 is layout variation of the
same netlist.

Paths by class
==============

The table gives the worst setup slack of each class at SS and 689 ps, in ps,
on the release 1.2 layout and on g3.

=============================================  =========  =========
Class                                          1.2        1.3 (g3)
=============================================  =========  =========
Trie read cycle (macro to stage register)      -8.6       +38.2
Trie decode cycle (into a trie macro)          -23.3      +19.9
Context and result memories, inputs            +29.8      +69.6
Context and result memories, read data         +149.7     +140.2
Merge and recirculation queue                  +21.3      +79.7
Through head_first                             +119.4     +178.8
Request inputs                                 +34.8      +61.7
Request ready output                           +50.7      +98.2
Result outputs                                 +65.1      +96.3
Result ready input                             -4.4       +16.1
Exception outputs                              +75.6      +127.4
Exception ready input                          +13.3      +30.1
APB inputs                                     +4779.4    +4749.9
APB outputs                                    +5126.1    +5180.2
Reset inputs                                   +558.0     +527.6
Crossing pclk to clk                           +51.7      +107.2
Crossing clk to pclk                           +453.2     +455.6
=============================================  =========  =========

The result ready input met at 689 ps in every layout closed at that period
(+6.5, +6.4 and +16.1 ps). Its path runs from the port into the output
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
g_pipe[0].u_ctx_mem            -11.0       283.3        33.4        -9.9       270.5        74.7
g_pipe[0].u_level_1            -22.4        17.8       116.7       -16.4        38.6       166.5
g_pipe[0].u_level_2            -21.9         9.3        24.3       -11.2        63.4        45.5
g_pipe[0].u_level_3             -9.6        17.4        -5.9       -20.2        61.4        39.8
g_pipe[0].u_level_4            -10.6        12.8        14.5       -20.4        58.2        35.8
g_pipe[0].u_level_5             -9.8        25.4         1.4       -15.6        48.7        46.9
g_pipe[0].u_level_6             -1.5        14.6        10.5       -27.4        52.7        56.8
g_pipe[0].u_level_7            -24.2        22.9         8.9       -17.1        38.2        28.0
g_pipe[0].u_level_8            -21.2        -8.6         9.0       -14.0        39.7        43.0
g_pipe[0].u_root               -25.2       304.3        62.5        -9.8       291.0       102.7
g_pipe[0].u_target             -22.2       358.9        -4.5       -23.1       355.6        42.7
g_pipe[0].u_res_mem             -8.5       183.1        29.8        -6.9       140.2        71.7
g_pipe[1].u_ctx_mem            -16.7       305.2        34.7       -16.2       297.3        71.5
g_pipe[1].u_level_1             -9.6        -7.1       182.2       -13.3        54.9       158.8
g_pipe[1].u_level_2            -22.7        25.9        11.9       -14.8        55.9        19.9
g_pipe[1].u_level_3              2.1        22.8        -5.2        -9.8        63.7        44.8
g_pipe[1].u_level_4             -5.2        -2.0       -15.6       -32.8        76.0        19.9
g_pipe[1].u_level_5            -21.7         7.7        12.5       -10.4        59.7        46.0
g_pipe[1].u_level_6            -10.7        11.1       -12.4       -11.7        64.7        51.2
g_pipe[1].u_level_7             -6.4        18.5        15.6       -20.2        54.1        38.2
g_pipe[1].u_level_8            -10.9        28.9       -23.3        -4.8        45.7        36.6
g_pipe[1].u_root               -19.7       304.7        55.8        -9.0       292.4       114.1
g_pipe[1].u_target             -25.2       356.8       -18.0       -11.2       339.5        23.9
g_pipe[1].u_res_mem            -14.6       149.7        32.0       -12.5       160.4        69.6
u_encap                        -17.6       293.8       116.9       -21.5       310.5       115.1
========================  ==========  ==========  ==========  ==========  ==========  ==========

At the tree each memory is brought no later than its earliest capture
register and at most 20 ps before it. After the repairs that follow the tree,
the leads read +2.1 to -25.2 ps on 1.2 and -4.8 to -32.8 ps on 1.3, so two
memories of 1.3 (pipe 1 level 4, pipe 0 level 6) stand more than 20 ps ahead.
Both have read and input slack of 35 ps or more.

Not checked
===========

The input column of runs/memory_clock_1.rst held only the single-bit inputs
of each macro, since the script looked up the bus pins by escaped bit names
that matched no member. The script now takes the pins from the timer by cell
and fails if it finds fewer than the layout connects, and both columns above
come from it. The figures of runs/memory_clock_1.rst were not taken again.
