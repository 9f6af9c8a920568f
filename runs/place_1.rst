=====================================
Run place_1: first placed full design
=====================================

The synthesized netlist of run synth_1 was taken through the floorplan, power
grid, scan swap, spare cells, chain stitching and timing-driven global and
detailed placement with repair, at the slow corner with ideal clocks.

The die came out at 340.25 x 186.30 um, not the plan's 372 x 186 um, because
the cell count is 29% under the plan. Held at 372 um, utilization fell to 58%.
The strips took their minimum widths (west 25 um, east 55 um) and the channels
9 um. Utilization is 63.3% placed (cells, taps and macros over the core).

Timing at SS with 5% OCV, 10% on the macros and 25 ps uncertainty is given in
the table below for the worst path into each stage.

=============  ===========
Endpoint       Slack (ps)
=============  ===========
Root           +102.7
Level 1        +34.1
Level 2        +1.0
Level 3        +5.9
Level 4        +9.4
Level 5        -14.7
Level 6        -12.8
Level 7        -5.4
Level 8        -22.2
Target         +1.0
Merge select   -4.1
=============  ===========

WNS is -22.2 ps and TNS -70 ps, within the 37 ps (5% of the period) allowed
at this stage. The failing paths start at the stride register of a trie
level, pass the child-count adders and end at the next level's macro address
(``g_pipe[1].u_pipe.u_level_7.b_stride[1]`` to ``u_level_8`` ``addr_in[7]``,
687 ps against 665 ps required). Repeated placements moved the result by
about 30 ps (-47 and -52 ps in earlier trials with the same settings).

Two flow faults were found and fixed in this run. The stock macro placer put
10 um soft blockages around the placed macros, which closed the 9 um
channels, so its halo is set to 1 um. The floorplan and placement repairs
ignored the dont-use list and chose barred cells, so the list is applied
again before repair.

The layout picture showed the logic in the channels and the central strip,
with the west strip almost empty but for spare groups. Global routing was not
run, so congestion at the channel mouths is not known yet.
