======================================
Run synth_1: first full-size synthesis
======================================

The RTL of commit fea814e (two pipes, all 25 macros) was synthesized at the
slow corner with LVT flops and LVT or SLVT logic, registers kept and the
instantiated clock gates kept. It took 16 s on four threads.

The cell count is 55,135, against the planned 78,000. The breakdown below is
taken from the synthesis cell report.

=====================  ========
Cell type              Count
=====================  ========
Flops (DFFHQN, LVT)    18,391
Clock gates (ICG)      81
Inverters              13,917
Buffers                123
Other logic            22,596
Macros                 25
Tie cells              2
Total                  55,135
=====================  ========

Most inverters rebuild the Q output of QN-only flops, because registers keep
their polarity. The SLVT share is 2.9% of cells. Area is 36,070 um2 with the
macros.

Decision. ``NUM_PIPES`` stays at 2: one pipe would take about 23,000 cells off
and fall further from 78,000, and it would miss the 0.88 requests a cycle of
the pass mixes. The count is 29% under the plan. The plan sized each pipe at
30,000 cells, and each came out at about 23,100, mostly because the
recirculation queue and the context registers needed fewer flops than
estimated. Nothing was padded or cut.

The synthesis timing estimate meets 740 ps with 9 ps to spare. The estimate's
worst paths are the counter carry in ``u_cfg`` and the stride bits of each
trie level into the next level's macro address.
