==============================================================
Run recovery_1: power and area of the base, before and after
==============================================================

Release 1.1 takes back power and area that hold repair and the clock
structure spent in release 1.0, at the same outline, pins, macros, grid,
scan chains, spares and targets. This record gives where the cells and the
power of release 1.0 went, the trials that found the causes, and the result
on the clean build of release 1.1 (runs/signoff_7.rst).

Two scripts count what the sign-off command does not:

- scripts/cell_origin.py sorts every instance of the final DEF by origin, from
  its name, its cell and the synthesized netlist, and adds the area from the
  kit's LEFs and the power at TT on the workload from sign-off's
  power/instances.tsv.
- scripts/clock_capacitance.py walks the clk network from the port to the clock
  pins on the DEF's nets and adds the wire capacitance of sign-off's TT SPEF to
  the TT Liberty input capacitance of the loads.

Both run through the targets of flow/recovery.mk (``make cell-origin
clock-capacitance recovery-faults``), which write build/recovery/.

Baseline
========

The baseline is the clean build of commit 130794a that runs/signoff_6.rst
records. Its routed DEF is byte for byte the one of release 1.0 (commit
8043810, whose layout is that of df3b642). The table below gives the instances of the base by origin, with their area
and their share of the 228.2 mW that sign-off reports. Hold buffers are
classed by the walk of flow/hold_report.tcl, done again in Python on the DEF's
nets. Its counts equal those that flow/hold_report.tcl gave on the same layout
(runs/hold_1.rst).

======================================  =======  ==========  ========  =====
Origin                                  Cells    Area (um2)  Power     Share
                                                             (mW)      (%)
======================================  =======  ==========  ========  =====
Synthesized flops                       18,719   6,841.15    29.289    12.8
Synthesized logic, cell as synthesized  6,471    720.86      1.167     0.5
Synthesized logic, other Vt only        27,267   2,499.73    4.701     2.1
Synthesized logic, resized              2,003    147.00      2.179     1.0
Clock hub, trunk and feed               8        3.50        0.248     0.1
Clock rib drivers                       24       10.50       0.652     0.3
Clock rib segment drivers               135      31.49       2.100     0.9
Register heads, buffers                 90       13.53       1.086     0.5
Register heads, original gates          83       26.62       0.581     0.3
Register heads, gate copies             1,335    400.66      7.179     3.1
Memory heads                            25       6.62        0.686     0.3
Balancing delay cells                   3,405    248.22      7.886     3.5
pclk tree                               7        2.51        0.011     0.0
Hold buffers, scan links                122      8.82        0.012     0.0
Hold buffers, memory inputs             1,711    130.04      0.922     0.4
Hold buffers, other clock head          2,436    205.40      0.726     0.3
Hold buffers, behind logic              1,445    109.93      0.333     0.1
Repair, rebuffering                     3,495    259.66      3.571     1.6
Repair, remapped logic                  1,065    129.57      0.180     0.1
Repair, slew and load buffers           208      19.32       0.162     0.1
Port buffers (input*, output*)          532      39.64       0.478     0.2
Held input port buffers                 52       5.31        0.102     0.0
Scan-out buffers                        16       1.63        0.007     0.0
Scan-enable tree                        859      94.57       0.000     0.0
Tie cells                               326      14.26       0.000     0.0
Spare cells                             897      124.75      0.235     0.1
**Placed logic cells**                  72,736   12,095.29   64.494    28.3
Taps and row-end caps                   15,506   452.15      0.000     0.0
Memory macros, Liberty                  25       27,808.70   109.242   47.9
Memory macros, stated in the limits                          54.500    23.9
Fill and decap                          118,660  19,238.00   0.000     0.0
**All instances**                       206,927  59,594.15   228.235   100.0
======================================  =======  ==========  ========  =====

No hold buffer serves an output port or a register on its own clock head. The
placed logic cells and their area are sign-off's placed_cells and
cell_area_um2. The flops' power holds the internal power of their clock pins.

The sign-off power split of signoff_6 (report.json) is given below. The
instances reproduce every group within 0.001 mW. The clock network group is
made of exactly the 5,112 clock tree cells above, and the sequential group of
the synthesized and the spare flops. Leakage (3.3 mW, 3.2 mW of it in the
macros) lies within the groups.

================================  ==========  =========
Sign-off group, TT, workload      Power (mW)  Share (%)
================================  ==========  =========
Macros                            163.7       71.7
Clock network                     20.4        9.0
Sequential                        29.5        12.9
Combinational                     14.5        6.4
Total                             228.2       100.0
Of which hold buffers             2.0         0.9
Of which clock tree cells         20.4        9.0
================================  ==========  =========

report.json gives internal 145.3, switching 25.1 and leakage 3.3 mW, which add
up to 173.7 mW, the sum of instances.tsv. The other 54.5 mW is the macro power
that signoff/gelada_rru.limits.toml states (power.macro_mw, 2.5 mW for each of
17 fakeram_256x128 and 1.5 mW for each of 4 fakeram_256x64 and 4
fakeregfile_128x64), which sign-off adds to the macro group only.

Within the clock network the balancing delay cells take the most power
(7.9 mW, 39%), then the gate copies (7.2 mW, 35%) and the segment drivers
(2.1 mW). The hold buffers take 2.0 mW and 454 um2, 3.8% of the placed cell
area.

The clk network's capacitance is given by level below. A level holds the nets
that its cells drive: the port, hub, feed and rib drivers (trunk), the segment
drivers and the delay cells that drive a head (head inputs), the other delay
cells, and the heads (leaf nets). Power is C*V^2*f at 0.7 V and 1.35 GHz with
every net toggling every cycle. Nets below a clock gate toggle less, so the
figures bound the switching power from above. Sign-off's clock network has
11.0 mW of switching on the workload against the 14.4 mW bound.

=========================  =====  =========  ========  ==========  ==========
Level                      Nets   Wire (pF)  Pin (pF)  Total (pF)  Power (mW)
=========================  =====  =========  ========  ==========  ==========
Trunk, feed and ribs       33     0.385      0.225     0.611       0.404
Head inputs                1,668  0.799      4.178     4.977       3.292
Balancing delay cells      1,872  0.086      1.066     1.153       0.762
Leaf nets                  1,533  5.382      9.681     15.064      9.965
clk network                5,106  6.653      15.151    21.804      14.423
pclk network, at 0.1 GHz   8      0.056      0.060     0.116       0.006
=========================  =====  =========  ========  ==========  ==========

The inputs of the 3,405 delay cells carry 1.874 pF of the pin capacitance
above. The leaf nets are split by head kind in the table below.

==============  =====  ======  ======  =========  ==============  =============  ==========
Head kind       Heads  Flops   Memory  Flops per  Wire per leaf   Pin per leaf   Power (mW)
                               pins    head       net (fF)        net (fF)
==============  =====  ======  ======  =========  ==============  =============  ==========
Gate copies     1,335  15,767  0       11.8       3.4             5.6            8.016
Original gates  83     1,657   0       20.0       4.5             9.5            0.771
Buffer heads    90     1,337   0       14.9       4.5             7.2            0.696
Memory heads    25     0       29      0.0        0.1             29.0           0.482
==============  =====  ======  ======  =========  ==============  =============  ==========

Every one of the 1,533 heads has at least one delay cell ahead of it, as the
table below shows. The least delayed heads carry one as well, so about one
cell for each head delays all heads alike rather than balancing them.

===================  =======  =======  =======  =======  =======  ===========
Driver               None     1        2        3        4        Delay cells
                     ahead    ahead    ahead    ahead    ahead
===================  =======  =======  =======  =======  =======  ===========
Gate copies          0        163      795      362      15       2,899
Original gates       0        15       52       16       0        167
Buffer heads         0        7        51       31       1        206
Memory heads         0        1        2        12       10       81
Rib segment drivers  84       50       1        0        0        52
===================  =======  =======  =======  =======  =======  ===========

Hold repair by cause
====================

The trials below each took the base's floorplan and ran placement, the clock
tree, routing and the routed-layout repair with the change named on top of
the row above, unless the row says otherwise. Counts come from
flow/hold_report.tcl on the final layout, slacks from the flow's final report
(setup at SS, hold at FF, in ps), and the skew from scripts/clock_report.tcl
over flops and memory clock pins at SS, against the specification's 60 ps.

=====  ==========================================  ======  =====  ======  ======  ======  ======  ======  =====
Trial  Change                                      Hold    Scan   Memory  Other   Behind  Setup   Hold    Skew
                                                   bufs                   head    logic   (ps)    (ps)    (ps)
=====  ==========================================  ======  =====  ======  ======  ======  ======  ======  =====
base   release 1.0                                 5,714   122    1,711   2,436   1,445   +15.5   +6.4    54.8
e1     no hold repair under ideal clocks, median   4,954   75     1,822   2,212   845     +18.0   +8.6
       target on routes, heads sized to 4 ps
e2     repair only where the margin is missed      2,981   12     1,165   1,458   346     +8.1    +4.3
e3     memories 12 to 32 ps ahead of capture,      1,740   11     712     680     337     +10.3   +4.3    60.5
       clusters of six or fewer merged
e4     e3 with the old memory lead (2 to 22 ps)    2,595   10     918     1,328   339     +14.6   +4.5
e6     e3, memories at most 45 ps ahead of the     1,934   13     839     710     372     +16.7   +5.5    60.6
       latest heads, port registers 5 ps margin
e7     e6 with 38 ps                               1,776   13     605     729     429     +9.0    +4.1    60.4
e8     e7, the limit kept over the lead, capture   2,675   19     948     1,175   533     +8.2    +4.3    51.0
       heads raised for late memories
e9     e8 without raising capture heads            2,796   12     1,116   1,337   331     +14.8   +4.5    46.7
e10    e9 with 48 ps                               2,155   14     901     885     355     +10.6   +5.1    53.0
=====  ==========================================  ======  =====  ======  ======  ======  ======  ======  =====

The findings behind each change were these.

- Placement under ideal clocks. The placement repair put in 3,256 hold
  buffers, 1,234 of them at memory inputs. The tree then clocks every memory
  up to 22 ps ahead of its registers and balances the heads within a band,
  so these buffers served arrivals that never stand. Placement now repairs
  setup alone (flow/place_repair.tcl), and hold is repaired on global routes
  once the heads are balanced there, and on the routed layout.
- The repair's margin. On global routes in e1 the repair had every end at
  +7.7 ps after 2,542 buffers and went on to 4,342, padding ends that already
  met the 4 ps margin. The layout tool has an option that stops this, set by
  the tool layer (tools/README.rst). In e2 the same repair put in 2,409, and
  only 37 of the 1,401 chains would have met the margin without their
  buffers on the same parasitics. On the routed layout more chains turn out
  needless (689 of 1,513 at 0 ps in e2), because routing moves the heads by a
  few ps, but taking them out there would mean routing each net again.
  The 4 ps margin itself was kept, since the flow's hold slack at FF lies
  within 1 ps of sign-off's (runs/correlation_1.rst).
- Register paths between heads. The heads were balanced in steps of one
  delay cell (23 ps) within 12 ps. A sizing step of the head (flow/
  clock_equalize.tcl, fine balance) brought 467 of 789 heads outside 4 ps
  closer at placement and 229 of 735 on routes. At FF the launch and capture
  clocks of the buffered register paths of e2 then stood within 4 ps of each
  other for 444 of 539 paths. Merging clusters of up to six registers into a
  neighbouring cluster of their gate took 137 gate copies out, so that more
  registers share a head (other head 1,458 in e2, 1,328 in e4).
- Memory inputs. Each memory input asks 50 ps of hold at every corner. A
  memory clocked further ahead of the registers that launch into it needs
  fewer buffers: from the old lead (e4) to 12 to 32 ps (e3) the memory class
  fell from 918 to 712, and the chains counted as other head fell from 1,328
  to 680, since most of these chains also feed a memory pin and are counted
  by the first end found. The lead is bound by the skew limit: e3, e6 and e7
  came out at 60.4 to 60.6 ps. The memories are now held at most 48 ps ahead
  of the latest register heads, a late memory keeps its delay cell rather
  than break that, and its capture heads are not raised (raising them in e8
  added 4 ps of skew).
- Port registers. In e2 and e3 sign-off found one hold miss of 1.7 and 0.5 ps
  from ``s_req_tdata[81]`` to its ingress register at FF, where the flow had
  +4.3 ps. Sign-off times input ports from a register near the clocks' mean
  arrival. The registers that capture input ports now keep 5 ps more hold
  margin in repair, as the memories do (flow/hold_margins.tcl), and in e6
  sign-off's slack check passed at every corner in both modes.

Memory clocks
-------------

The table below gives, for each memory, how far its clock arrives ahead of
the earliest register that captures its read data, the worst setup slack of
its read paths and of the paths into its pins, in ps at SS with sign-off's
parasitics (scripts/memory_clocks.tcl), for release 1.0 (runs/memory_clock_1.rst,
same layout) and release 1.1.

========================  ========  ========  ========  ========  ========  ========
Memory                    Lead      Lead      Read      Read      Input     Input
                          1.0       1.1       1.0       1.1       1.0       1.1
========================  ========  ========  ========  ========  ========  ========
g_pipe[0].u_ctx_mem            3.1      16.9     327.6     349.7     104.6      72.9
g_pipe[0].u_level_1           19.2      22.6      81.9      62.2     151.0     171.6
g_pipe[0].u_level_2           -6.3      16.2      55.8      78.6     116.9      51.0
g_pipe[0].u_level_3            5.9      11.2      41.6      48.3      88.1      51.5
g_pipe[0].u_level_4            3.5      14.7      73.8      85.1     103.2      56.6
g_pipe[0].u_level_5            8.9      25.5      67.2      91.9      96.6      42.6
g_pipe[0].u_level_6           14.5      14.0      38.9      67.9     100.5      55.5
g_pipe[0].u_level_7           18.9       5.4      90.0      66.9     132.0      49.3
g_pipe[0].u_level_8           18.8      20.0      72.5      79.4      98.5      57.3
g_pipe[0].u_root               7.7       5.9     344.3     337.7     189.8     138.1
g_pipe[0].u_target             0.8      10.2     384.2     392.3      45.3      17.3
g_pipe[0].u_res_mem           20.1      12.3     242.1     246.3      86.7      69.1
g_pipe[1].u_ctx_mem           12.2      23.0     340.3     350.4      89.2      90.2
g_pipe[1].u_level_1            9.5       8.2      68.4      61.9     239.9     242.5
g_pipe[1].u_level_2           10.8       9.9      44.7      51.0     157.7      64.9
g_pipe[1].u_level_3            4.4       8.1      77.9      70.4     128.0      37.2
g_pipe[1].u_level_4           18.1       9.6      61.7      76.5      94.4      48.5
g_pipe[1].u_level_5            9.2      25.2      87.2      75.4     119.2      36.7
g_pipe[1].u_level_6           17.5      12.8      77.6      84.4     120.6      43.1
g_pipe[1].u_level_7            6.6      16.5      61.7      61.1     107.9      53.7
g_pipe[1].u_level_8           16.8      16.7      66.2      81.4     107.7      55.9
g_pipe[1].u_root              19.1       8.9     342.2     359.4     218.0     178.3
g_pipe[1].u_target             9.3      11.9     376.8     379.8      46.7      15.2
g_pipe[1].u_res_mem            9.7      18.7     193.2     219.0      87.3      87.6
u_encap                       16.0       7.4     345.0     330.1     192.2     119.1
========================  ========  ========  ========  ========  ========  ========

The paths into the memories paid for the lead. The target memories keep
17.3 and 15.2 ps, and the first of them holds the block's worst setup path
(+17.8 ps in sign-off). The read paths kept at least 48.3 ps. Some memories
lead less than before, because a memory now stays where taking a delay cell
would bring it more than 48 ps ahead of the latest register heads.

What remains
------------

e10 was taken as the new base. Against the aim of about one hold buffer for
ten flops (1,886), it holds 2,155, one for 8.8 flops. The best trial, e3
with 1,740, broke the skew limit. What remains is set by these counts in e10:

- 521 memory input pins carry a chain (901 buffers). 424 of them would miss
  the 4 ps margin without it, which is the memory class's floor at this
  clock lead, one buffer each. The rest of the class comes from chains of
  two or more buffers, where the gap exceeds one cell.
- 616 chains end in logic or at registers (1,243 buffers), most of them
  behind a flop's QN and one inverter. In e2, 396 of 539 such paths would
  still miss the margin with launch and capture clocks at equal arrival (the
  5% derate left on): the flop's clock-to-output and the inverter fall short
  of its hold time, the 10 ps hold uncertainty and the 4 ps margin. That is
  this class's floor, one buffer a path.

Three different attempts were made at the memory class (repair only where
the margin is missed, a larger clock lead, the lead bounded by skew), and
three at the register paths (finer head balance, merged clusters, the same
lead, which moved chains shared with memory pins). The memory class stays
above the aim's share, with the skew limit as its cause.

Clock power
===========

The baseline shows the balancing delay cells as the largest item of the
clock network (7.9 mW of 20.4 mW), with every head behind one to four of
them. Two causes were found in the equalizing of the heads
(flow/clock_equalize.tcl):

- On placement the heads are brought up to the latency that all but the
  latest 3% reach. On global routes the same rule ran again on heads that
  already stood in one band, so its target lay at the top of that band and
  900 more delay cells raised the whole band by one step. The pass on routes
  now aims at the median.
- The tree held 1,335 gate copies, 385 of them for six registers or fewer.
  A cluster of up to six registers (up to three before) now joins the
  nearest cluster of its gate within 40 um that has room, which took the
  copies to 1,198 and the heads from 1,508 to 1,365.

Heads are sized to their load as before (their own delay within 8 ps of the
median), and then one drive step toward the target where that brings them
closer (fine balance). The spread of the register heads' arrivals, from the
flow's extraction at SS, narrowed as the table below gives.

=================================  ===========  ===========
Register heads at SS               Release 1.0  e10
=================================  ===========  ===========
Heads                              1,508        1,365
3rd to 97th percentile             23.1 ps      18.7 ps
Within 4 ps of the median          39%          55%
Earliest to latest                 31.9 ps      33.6 ps
=================================  ===========  ===========

The leaf wiring was not shortened by placement: the registers stay where
global placement put them, and the heads stand at the centres of their
clusters. That was not tried.

Result
======

The clean build of release 1.1 (runs/signoff_7.rst) reproduced trial e10
byte for byte. Its figures are set against release 1.0 below, from sign-off
(cells, area, power at TT on the workload, slack) and from the scripts above.

==================================  ===========  ===========  ========
Figure                              Release 1.0  Release 1.1  Change
==================================  ===========  ===========  ========
Placed cells                        72,736       67,980       -6.5%
Cell area (um2)                     12,095       11,686       -3.4%
Utilization of the final layout     65.4%        64.7%
Hold buffers                        5,714        2,155        -62%
Hold buffer area (um2)              454.2        169.1        -63%
Clock tree cells                    5,112        3,810        -25%
Balancing delay cells               3,405        2,258        -34%
Gate copies                         1,335        1,198        -10%
Clock network power (mW)            20.4         17.9         -12%
Of which delay cells (mW)           7.9          5.6
Of which gate copies (mW)           7.2          7.0
Sequential power (mW)               29.5         29.6
Combinational power (mW)            14.5         13.8
Leakage (mW)                        3.3          3.3
Total power (mW)                    228.2        225.1        -1.4%
clk capacitance, upper bound (pF)   21.8         21.0         -3.7%
==================================  ===========  ===========  ========

By level, the clk capacitance moved as below (pF). The leaf nets grew a
little with fewer, larger clusters, and the head inputs and delay cells
shrank.

=======================  ===========  ===========
Level                    Release 1.0  Release 1.1
=======================  ===========  ===========
Trunk, feed and ribs     0.611        0.611
Head inputs              4.977        4.550
Balancing delay cells    1.153        0.582
Leaf nets                15.064       15.257
=======================  ===========  ===========

Setup at SS went from +13.6 to +17.8 ps. Hold at FF went from +6.3 to
+3.5 ps: the repair's margin stays at 4 ps and the flow read +5.1 ps, within
the 2 ps of sign-off that runs/correlation_1.rst found, but the repair no
longer pads ends past the margin, so the worst end lies near it. The skew
over flops and memory clock pins is 53 ps at SS (55 before), and sign-off's
clock insertion 320 ps. Of the power, 163.7 mW stays in the macros, whose
figures rest on abstract, typical-only views.

The SLVT share of the logic rose from 5.8% to 7.9% (5,398 of 67,980 cells),
still far under the 32% limit. Leakage did not change at TT. Which repair
step chose the added SLVT cells was not traced.

Checks and what was not run
===========================

``make recovery-faults`` passed: each script ended with exit 1 and a FAIL line
on a copy of the DEF with one cell of unknown name added, on a missing power
file, on a SPEF cut after its first net and on Liberty without the memories.

::

    FAIL  cell origin: no origin fits 1 instance: stray_buffer (BUFx2_ASAP7_75t_L)
    FAIL  cell origin: power file build/recovery/faults/missing.tsv is missing or empty
    FAIL  clock capacitance: build/recovery/faults/first_net.spef: 5113 clock nets have no *D_NET, _021408_ first
    FAIL  clock capacitance: no Liberty capacitance for fakeregfile_128x64 pin wclk (g_pipe[1].u_ctx_mem.u_macro on clk net clock_memory_1520_clock)

The hold classes of the baseline and of release 1.1 in the tables come from
scripts/cell_origin.py, which walks the DEF's nets as flow/hold_report.tcl
does and gave the same counts as that script's report in the flow on both
layouts. The trial figures come from flow/hold_report.tcl in the flow. The
clock capacitance uses one SPEF, since sign-off's extraction gives the same
wire capacitance at every corner, and Liberty's pin capacitance at TT. It
takes no account of the workload's activity.

The trials e1 to e10 ran on the floorplan of the base, one build each, and
only e2, e3 and e6 went through sign-off's slack, clock, electrical, power
and IR checks (``--only``). The skew of e1, e2 and e4 was not measured by
scripts/clock_report.tcl. Trial e5 was stopped at placement when e3's skew
came in over the limit, and is not listed. No trial took hold buffers out of
the routed layout.
