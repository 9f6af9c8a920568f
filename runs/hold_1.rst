=======================================
Run hold_1: hold buffers by their cause
=======================================

The layout of 986837d held 82,852 placed cells for 55,341 synthesized. Route_1
had put about 13,200 hold buffers in after the tree, and the routed-layout
repair another 4,177, which routed 10,378 nets again. flow/hold_report.tcl now
counts the hold buffers of a layout by the endpoint that each chain of them
serves, and splits the functional ones by what drives the chain.

Causes and fixes
================

Scan links. The chains were stitched by location after the first global
placement, before the tree, so a link could join flops under different ribs
and gates. They are now stitched once the tree is balanced, rib by rib, head by
head along each rib and flop by flop under a head (flow/scan_stitch.tcl, from
flow/clock_repair.tcl). The 15 clk chains stay balanced (1,250 or 1,251 flops),
the pclk chain holds 96, the spare flops are in the chains and no chain ends on
a synchronizer's first stage (both stages stay together).

Memory inputs. The memories' views ask for 50 ps of hold on every input at
every corner, more than any flop's clock-to-output at FF. The memory clocks now
arrive up to 20 ps before the registers around them (runs/memory_clock_1.rst),
which the inputs' hold gains. Repair may use the kit's hold cells (HB1 to HB4),
which give two to three times a small buffer's delay for the same area, and
keeps 15 ps at the memories' clock pins instead of 25.

Functional paths. The hold margin of repair went from 10 to 4 ps, since the
flow's hold slack at FF now lies within 1 ps of sign-off's
(runs/correlation_1.rst). The band of the clock heads went from 20 to 12 ps.
Hold is repaired at placement, after global routing and in the routed-layout
repair, no longer also after the tree, where the heads are balanced again and
buffers put in for arrivals that then moved stayed.

Port paths. None in either layout.

Result
======

The counts below are from flow/hold_report.tcl on the final layout of each
build: the layout of 986837d, and the clean build of df3b642 that signoff_5
judged.

=======================================  ============  ============
Hold buffers                             986837d       df3b642
=======================================  ============  ============
Scan links                               7,806         122
Memory inputs                            4,294         1,711
Register to register, same clock head    (not split)   0
Register to register, other clock head   (not split)   2,436
Behind logic                             (not split)   1,445
Functional, all                          4,582         3,881
Total                                    16,682        5,714
Flops for each hold buffer               1.1           3.3
Nets that the routed-layout repair       10,378        491
routed again
=======================================  ============  ============

Sign-off figures of the same kind are in the base's sign-off record
(runs/signoff_5.rst): placed cells, cell area, power and IR drop.

What remains
============

The aim of about one hold buffer for ten flops is not reached. What is left is
set by two things that the layout cannot remove on its own:

- The memories' 50 ps input hold. Their write data come straight from the key
  registers of each stage, one bit a pin, and nearly every such pin takes one
  hold cell.
- Register-to-register paths between clock heads, such as the context bits
  passed from stage to stage, which have no logic. Heads are balanced with a
  delay cell of about 23 ps at SS, so two heads may stand up to the 12 ps band
  apart either way, and the specification's 10 ps of hold uncertainty comes on
  top. Finer balancing (a step below one delay cell, for example by sizing the
  head itself after the delay cells are set) would be the next step. It was not
  tried.

Hold is repaired first under ideal clocks at placement (3,256 of the buffers
above). Two trial builds between 1a264f0 and 88d13d3 told whether that repair
sets the count: with it, 5,298 hold buffers and a routed-layout repair of 377
nets; with hold repaired only after global routing, 5,257 buffers and 865 nets.
The placement repair was kept.
