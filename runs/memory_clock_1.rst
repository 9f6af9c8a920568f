=======================================================
Run memory_clock_1: memory clocks against their capture
=======================================================

In signoff_4 the read path of trie level 4 in pipe 1 missed setup at SS by
1.0 ps. The memory's clock head hung on a rib segment like a register head and
carried balancing delay cells, so it reached the macro after the clock of the
register that captures the read data. Every memory shares that structure, so
each was measured: the late clock arrival at the macro's (read) clock pin, the
earliest late arrival among the registers that its read data reach through logic,
and the worst setup slack of its read paths and of the paths into its other
pins. The script is scripts/memory_clocks.tcl, run in OpenROAD at SS with the
functional constraints and a sign-off run's SS parasitics.

Fix
===

Each memory head now hangs from the rib driver above its segment, one segment
driver earlier than the register heads, and the equalizing of the clock heads
(flow/clock_equalize.tcl) treats it apart: it is brought no later than the
earliest register that captures its read data, and at most 20 ps before it. A
memory that stays late with no delay cell left to take raises its early capture
heads instead. The band of the register heads was narrowed from 20 to 12 ps in
the same change. At the tree the worst memory came to 0.0 ps after its earliest
capture register (45 ps before equalizing).

Result
======

The table below gives, for each memory, how late its clock arrives against its
earliest capture register (negative is earlier), the worst read-path slack and
the worst slack into its address and data pins, all in ps at SS. The first
three columns are for the layout of 986837d (sign-off parasitics of a slack run
on it), the last three for the base of signoff_5 (clean build of df3b642).

========================  =========  =========  =========  =========  =========  =========
Memory                     Late was   Read was  Input was   Late now   Read now  Input now
========================  =========  =========  =========  =========  =========  =========
g_pipe[0].u_ctx_mem            24.4      275.1      108.3       -3.1      327.6      104.6
g_pipe[0].u_level_1            23.8        8.8      228.0      -19.2       81.9      151.0
g_pipe[0].u_level_2             5.3       18.4       44.7        6.3       55.8      116.9
g_pipe[0].u_level_3            -4.2       15.1       53.0       -5.9       41.6       88.1
g_pipe[0].u_level_4             7.2        5.1       74.0       -3.5       73.8      103.2
g_pipe[0].u_level_5            -4.9       33.3      118.6       -8.9       67.2       96.6
g_pipe[0].u_level_6             6.2       10.4       74.0      -14.5       38.9      100.5
g_pipe[0].u_level_7             1.3        7.1       96.7      -18.9       90.0      132.0
g_pipe[0].u_level_8             3.7       14.9      101.8      -18.8       72.5       98.5
g_pipe[0].u_root                1.3      325.1      180.5       -7.7      344.3      189.8
g_pipe[0].u_target             -5.9      373.6       75.4       -0.8      384.2       45.3
g_pipe[0].u_res_mem            25.0      104.0      105.3      -20.1      242.1       86.7
g_pipe[1].u_ctx_mem            15.5      307.7       75.8      -12.2      340.3       89.2
g_pipe[1].u_level_1            16.1       22.1      168.5       -9.5       68.4      239.9
g_pipe[1].u_level_2             3.0       22.4       55.8      -10.8       44.7      157.7
g_pipe[1].u_level_3             8.8       21.0      135.7       -4.4       77.9      128.0
g_pipe[1].u_level_4             7.7       -1.0       72.2      -18.1       61.7       94.4
g_pipe[1].u_level_5             2.2       17.6       83.0       -9.2       87.2      119.2
g_pipe[1].u_level_6             3.1       14.3       39.2      -17.5       77.6      120.6
g_pipe[1].u_level_7             7.6       29.0      102.5       -6.6       61.7      107.9
g_pipe[1].u_level_8             1.3       11.0       74.3      -16.8       66.2      107.7
g_pipe[1].u_root               -2.9      338.7      171.5      -19.1      342.2      218.0
g_pipe[1].u_target              4.9      373.3      107.9       -9.3      376.8       46.7
g_pipe[1].u_res_mem            14.6      139.3      161.0       -9.7      193.2       87.3
u_encap                         7.3      333.2      217.5      -16.0      345.0      192.2
========================  =========  =========  =========  =========  =========  =========

All memories but one now arrive before their earliest capture register, by 3.4
to 20.1 ps. Level 2 of pipe 0 arrives 6.3 ps after it: the equalizing read
0.0 ps on placement and global-route parasitics, and routing moved the two
heads apart, within the 12 ps band. The worst read path went from -1.0 to
+38.9 ps (level 6 of pipe 0), and the old miss, level 4 of pipe 1, has +61.7 ps.
The paths into the memories, which lost what the read paths gained, kept at
least 45.3 ps (the target memory of pipe 0). The register files and the root,
target and encapsulation memories had hundreds of ps on their read paths before
and after.

Not checked: the table is at SS only. Hold into the memories is judged by
sign-off's slack check at every corner, and the hold buffers on their inputs are
counted in runs/hold_1.rst.
