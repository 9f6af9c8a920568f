====================================================
Run route_1: clock tree, routing and GDS, first pass
====================================================

The placed design of run place_1 was taken through the designed clock tree,
post-tree repair with the SDC sourced again, global route, detailed route on
M2 to M7 and the GDS merge, four threads, about 6 minutes from the placed
database to the GDS.

The first tree put each of the 81 clock gates above registers spread along a
whole pipe, and the gated branches arrived about 300 ps late against the
free ones. The gates are therefore cloned per rib cluster (1,393 in all), so
every gate sits at one depth under its rib. The plan's double-width rule on
M6 and M7 could not be drawn: the kit's width table steps from 0.032 um to
0.16 um, and the router drew the wide wires at minimum width. The rule is
double spacing only.

The flow's own reports at each stage are summarized in the table below (SS
setup, SS and FF hold, insertion and skew over flops and macro clock pins).

=============================  ==========  ========  ========  ===============  ===============
Stage                          Setup SS    Hold SS   Hold FF   Insertion/skew   Insertion/skew
                               WNS (ps)    (ps)      (ps)      SS (ps)          FF (ps)
=============================  ==========  ========  ========  ===============  ===============
After the tree and repair      -30.5       +25.2     +8.0      351 / 41.4       229 / 35.1
Global route                   +20.0       +30.0     +4.6      366 / 35.9       234 / 26.3
Detailed route, extracted      +35.1       +30.3     +9.2      338 / 31.5       220 / 26.6
=============================  ==========  ========  ========  ===============  ===============

Global route had no overflow on physical tracks, and detailed routing ended
with no violation. The worst setup path after the tree was scan_en into the
cloned gates' test enables, which repair at global route fixed.

A first sign-off timing run (``--only slack,electrical``) on this layout
found one hold path at -1.8 ps at FF (``u_level_5.b_key[120]`` into level 6's
write data) and six APB inputs whose buffers placement repair had removed.
The port buffers are now inserted again and held, and the run after that
passed both checks.

About 13,200 hold buffers were added, most of them on scan links, because the
chains are stitched before the tree exists and a link can join flops on
different ribs. Stitching by rib would reduce them and is not done.
