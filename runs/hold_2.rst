=============================================================
Run hold_2: hold buffers and clock power of release 1.4
=============================================================

Release 1.3 spent 2,998 hold buffers (one for 6.3 flops) and 17.9 / 19.2 mW
of clock network power at 740 / 689 ps. This record traces where the buffers
went, gives the fixes that followed and the layouts that judged them, and
ends with the release 1.4 base that they made. Outline, pins, macros, grid,
RTL, constraints, scan chains and spares did not change.

The causes were read on two builds of commit 7347535 from the same
placement. One is release 1.3 itself (its routed DEF equals that of
runs/release_5.rst, SHA-256 dec20410...). The other keeps the memories
within 48 ps of the latest register heads in place of 44, which is layout
g3 of runs/grade_1.rst again (2,363 hold buffers). Three scripts read them
in the layout flow, with the flow's extraction at the slow (SS) and fast
(FF) corners and the 1.45 GHz constraints of the func mode:
scripts/hold_trace.tcl (every hold chain with its worst path, every clock
sink), scripts/memory_clocks.tcl (each memory's clock against its capture
registers, read and input slack) and scripts/clock_capacitance.py.

1. Causes
=========

1.1 Buffers between heads
-------------------------

flow/hold_report.tcl counts a chain of hold cells by the first load it
finds. Where that load is a gate, it walks back to the launching register
and calls the chain "register to register, other head". Each chain's worst
hold path tells what the chain serves. The table gives, by the end of that
path, the chains, their buffers, and the medians of the launch and capture
clock arrivals at FF, the reconvergence credit, the endpoint's hold time,
the cells on the data path and the slack with and without the chain, in ps.

==============================  =====  ======  =======  ======  =======  ======  ====  =======  ====
End of the worst path           Bound  Chains  Buffers  Launch  Capture  Credit  Hold  Without  With
==============================  =====  ======  =======  ======  =======  ======  ====  =======  ====
Memory input, chain on the pin  48 ps  559     990      181.7   198.7    -14.1   50.0  -3.1     33.6
Memory input, chain on the pin  44 ps  702     1,292    183.2   202.1    -14.2   50.0  -4.4     33.0
Memory input, through a gate    48 ps  429     814      181.0   200.6    -16.8   50.0  -4.1     21.4
Memory input, through a gate    44 ps  618     1,181    183.6   203.4    -17.2   50.0  -5.7     22.0
Register                        48 ps  13      19       176.7   213.2    -13.0   7.7   0.3      17.2
Register                        44 ps  23      29       179.8   214.2    -14.2   8.3   0.8      17.6
Input port                      48 ps  116     540      177.3   214.0    0.0     4.8   -39.9    23.3
Input port                      44 ps  117     496      179.8   213.2    0.0     4.9   -36.7    20.1
==============================  =====  ======  =======  ======  =======  ======  ====  =======  ====

Nearly every chain counted between heads serves a memory input behind one
gate, most often the inverter after a flop's QN output: of the 1,167 that
hold_report.tcl gave release 1.3, only 29 buffers serve paths that end at a
register. By their worst paths, the buffers of that class grew under 44 ps
by 367 through a gate to a memory pin and by 10 to registers. So the class
grew for the same reason as the memory class.

The memories that the tighter bound moved show why. The table gives each
memory's earliest clock pin at FF and the buffers whose worst path ends on
it, under both bounds.

===================  ======  ======  ========  ========  ========  ====
Memory               Clock,  Clock,  Moved     Buffers,  Buffers,  More
                     48 ps   44 ps             48 ps     44 ps
===================  ======  ======  ========  ========  ========  ====
g_pipe[0].u_level_1  178.6   189.4   +10.8     23        247       +224
g_pipe[0].u_level_6  172.5   185.5   +13.0     5         131       +126
g_pipe[1].u_res_mem  176.1   188.1   +12.1     66        133       +67
g_pipe[0].u_target   173.6   186.4   +12.8     44        93        +49
g_pipe[0].u_level_4  186.2   188.2   +2.0      52        96        +44
g_pipe[1].u_ctx_mem  175.3   187.2   +11.9     13        53        +40
g_pipe[1].u_level_5  180.5   184.9   +4.4      46        87        +41
u_encap              176.7   188.8   +12.1     4         39        +35
Other 17 memories    ...     ...     -1 to +4  1,551     1,594     +43
All 25                                         1,804     2,473     +669
===================  ======  ======  ========  ========  ========  ====

Six memories, those that the 48 ps bound let stand furthest ahead, took one
delay cell more under 44 ps (11 to 13 ps at FF, 23 ps at SS). That much came
off the hold slack of every path into them, and the pins that then missed
took a chain of about two cells each (section 1.2).

1.2 Chains longer than the hold needs
-------------------------------------

The median slack behind a chain at a memory pin was 33 ps against the 4 ps
margin, and 22 ps behind a chain through a gate. 574 of the 702 chains on
memory pins hold two cells. The repair on global routes found 978 ends
missing hold and put in 2,384 cells, most in pairs of the same cell side by
side, which each give 15 to 22 ps at FF where 4 to 14 ps were missing:

::

    g_pipe[1].u_pipe.u_level_4.b_key[36]$_DFF_P_/QN  221.6
    _062134_/Y (INVx3_ASAP7_75t_R)                   236.0
    hold9819/Y (BUFx2_ASAP7_75t_R)                   258.3
    hold9820/Y (BUFx2_ASAP7_75t_R)                   276.0
    g_pipe[1].u_pipe.u_level_5.u_mem.u_macro/wd_in[36] 276.3   slack +24.7 at FF, +7.0 without hold9820

1.3 Memories
------------

The table gives each memory of release 1.3: its lead over the earliest
register that captures its read data at the tree (global routes) and after
the repairs (extracted), at SS with the derate, the hold buffers on its pins
and on gates in front of them, its worst hold slack at FF without and with
them, and its read and input setup slack at SS at 689 ps, all in ps. Slack
comes from the flow's extraction, which is a few ps away from sign-off's.

===================  =====  =====  =======  =======  =======  ====  =====  =====
Memory               Lead,  Lead,  Pin      Through  Hold     Hold  Read   Input
                     tree   final  buffers  a gate   without  with
===================  =====  =====  =======  =======  =======  ====  =====  =====
g_pipe[0].u_ctx_mem  12.8   13.7   2        116      -13.2    17.2  264.9  62.7
g_pipe[0].u_level_1  1.7    -0.6   37       210      -18.9    8.1   19.9   167.4
g_pipe[0].u_level_2  13.4   13.1   105      8        -33.0    19.7  18.8   30.7
g_pipe[0].u_level_3  11.1   11.9   37       11       -10.4    17.4  42.3   25.3
g_pipe[0].u_level_4  21.9   21.7   83       13       -13.8    8.4   34.1   23.8
g_pipe[0].u_level_5  17.9   14.2   29       17       -10.7    15.7  30.2   20.6
g_pipe[0].u_level_6  9.9    11.3   105      26       -11.2    13.0  43.4   26.5
g_pipe[0].u_level_7  20.0   16.3   48       27       -10.2    16.9  21.6   29.6
g_pipe[0].u_level_8  18.3   19.0   63       27       -14.0    17.7  37.0   18.7
g_pipe[0].u_root     5.6    3.8    24       0        -10.6    23.4  274.6  115.8
g_pipe[0].u_target   6.6    5.6    64       29       -16.5    16.8  340.6  18.1
g_pipe[0].u_res_mem  12.3   12.4   7        127      -16.9    15.9  154.1  56.8
g_pipe[1].u_ctx_mem  3.8    1.2    6        47       -17.9    10.0  269.1  89.7
g_pipe[1].u_level_1  15.6   13.5   43       148      -21.2    13.3  27.2   168.5
g_pipe[1].u_level_2  2.7    2.3    172      5        -9.9     18.0  30.7   23.6
g_pipe[1].u_level_3  9.1    8.5    82       23       -18.0    12.3  19.7   36.6
g_pipe[1].u_level_4  19.7   20.0   8        19       -12.5    11.5  29.8   19.6
g_pipe[1].u_level_5  5.8    6.3    63       24       -16.3    16.4  35.5   16.4
g_pipe[1].u_level_6  11.4   13.4   99       33       -17.8    10.5  39.7   23.4
g_pipe[1].u_level_7  21.4   22.2   58       53       -17.2    14.8  36.0   18.3
g_pipe[1].u_level_8  20.0   20.8   79       30       -19.9    18.1  29.4   21.4
g_pipe[1].u_root     10.6   7.6    1        0        -3.2     26.3  277.4  130.7
g_pipe[1].u_target   16.4   14.4   35       58       -14.4    16.4  346.2  19.9
g_pipe[1].u_res_mem  1.1    0.1    5        128      -16.1    12.6  160.3  85.8
u_encap              8.3    9.4    37       2        -23.6    23.9  292.4  136.5
===================  =====  =====  =======  =======  =======  ====  =====  =====

The leads spread from -0.6 to 22.2 ps, because each memory was held between
its capture registers and a bound set from the median register head, not
from the latest pin. The skew over flops and macro pins at SS (54.3 ps)
was set by one memory, g_pipe[1].u_level_4 at 279.7 ps, and one leaf of
g_pipe[0].u_level_4 (``u_gate_a.u_cell_9``) at 334.0 ps. The next memory
stood 4.6 ps later, and the median memory 11 ps later.

1.4 Clock network
-----------------

The clk network of release 1.3 by level, from scripts/clock_capacitance.py
on the flow's extraction (pF; power is C*V^2*f at 0.7 V and 1.35 GHz, an
upper bound, since nets below clock gates toggle less):

=====================  =====  =========  ========  ==========  ==========
Level                  Nets   Wire (pF)  Pin (pF)  Total (pF)  Power (mW)
=====================  =====  =========  ========  ==========  ==========
Trunk, feed and ribs   33     0.370      0.231     0.601       0.398
Head inputs            1,422  0.824      3.705     4.529       2.996
Balancing delay cells  933    0.050      0.530     0.580       0.383
Leaf nets              1,371  6.196      9.687     15.883      10.506
clk network            3,759  7.440      14.152    21.592      14.283
=====================  =====  =========  ========  ==========  ==========

The leaf nets by head kind:

==============  =====  ======  ======  =========  =============  ============  ==========
Head kind       Heads  Flops   Memory  Flops per  Wire per leaf  Pin per leaf  Power (mW)
                               pins    head       net (fF)       net (fF)
==============  =====  ======  ======  =========  =============  ============  ==========
Gate copies     1,178  15,764  0       13.4       4.5            6.4           8.487
Original gates  83     1,660   0       20.0       5.5            9.5           0.823
Buffer heads    85     1,337   0       15.7       5.1            7.6           0.714
Memory heads    25     0       29      0.0        0.2            29.0          0.482
==============  =====  ======  ======  =========  =============  ============  ==========

Sign-off put the clock network at 19.2 mW at 689 ps. By instance
(scripts/cell_origin.py on the sign-off power of the same tree), the
balancing delay cells took 5.9 mW, the gate copies 7.6 mW and the segment
drivers 2.2 mW. The 2,231 delay cells sat in front of the heads: 101 of the
124 rib segments carried none, since a segment took one only when all its
heads were early by more than 30 ps. A cell ahead of a segment driver adds
21 to 29 ps from its input to the driver's (median 25 ps, over the 74 such
cells on the placement of the new base).

2. Fixes
========

Each fix is in the flow, and each was judged on a layout built from the
release 1.3 placement with the changes named, up to the routed-layout
repair.

- Hold trim (flow/hold_trim.tcl). After the repair on global routes and
  after the one on the routed layout, each chain of two or more hold cells
  is shortened from its far end while the worst hold path through it keeps
  the 4 ps margin and 1 ps more at both corners. Each cell's delay is
  counted from the output of the stage before it, so the wire between them
  is taken too. The first cell of a chain stays, since it keeps the chain's
  wire off the driver's other loads, and a cell stays where the one before
  it is weaker.
- Memory clocks (flow/clock_equalize.tcl). Each memory is clocked as early
  as three bounds allow: no earlier than 50 ps (derated) before the latest
  register clock pin on global routes, no further ahead than leaves 10 ps
  of setup slack into its pins, and at least 12 ps before its earliest
  capture register. Delay cells bring it to within 5 ps below its window and
  the size of its head does the rest (heads under BUFx6f gave the 25 fF
  clock pin a slower edge than the limit). The specification's clock
  structure and review finding 12 state the rule.
- Clock heads on the extracted layout (flow/eco.tcl). Before the repair,
  any head whose pins stand more than 53 ps before the latest register pin,
  without the derate, is made weaker one drive step at a time while its
  pins keep the edge limit. On the new base one head was made weaker.
- Segment delay cells (flow/clock_equalize.tcl). A rib segment takes a
  delay cell once all its heads are early by more than 18 ps, in place of
  30, which keeps every head within the 12 ps band after the segment cell's
  21 to 29 ps.

Layouts
-------

Hold buffers by class come from flow/hold_report.tcl, skew over flops and
macro pins at SS from scripts/clock_report.tcl, delay cells and leaf wire
from scripts/clock_capacitance.py, setup at SS and hold at FF from the
flow's final report, and the last two columns from the sign-off command's
slack, power and clocks groups at 689 ps (``--only``).

===  ========================================  =======  ======  =====  =====  ====  =====  =========  ============  ================  =============
Run  Change                                    Hold     Memory  Other  Input  Skew  Delay  Leaf       Flow setup    Sign-off setup /  Clock network
                                               buffers          head          (ps)  cells  wire (pF)  / hold (ps)   hold at 689 ps    (mW)
===  ========================================  =======  ======  =====  =====  ====  =====  =========  ============  ================  =============
1.3  release 1.3                               2,998    1,292   1,167  485    54.3  2,231  6.20       +9.9 / +4.2   +10.0 / +4.0      19.2
h1   hold trim                                 2,034    728     860    399    54.2  2,231  6.19       +10.6 / +5.3  +8.2 / +3.7       19.18
h2   h1, memories at the skew floor (52 ps,    1,449    562     484    366    61.3  2,240  6.27       +16.2 / +4.2
     derated)
h3   h2 at 50 ps, memory heads checked on the  1,625    690     510    379    54.6  2,314  6.27       +8.3 / +4.6   +8.3 / +4.7       19.39
     extracted layout
h4   h3, every head checked on the extracted   1,870    707     683    449    52.2  1,598  6.17       +8.1 / +5.0   +19.1 / +4.9      17.93
     layout, segment cells at 18 ps
h5   h4, registers drawn toward their heads    2,319    843     1,028  406    55.7  1,528  5.32       +10.4 / +4.2
===  ========================================  =======  ======  =====  =====  ====  =====  =========  ============  ================  =============

h1 took 956 cells on global routes and 15 on the routed layout. h2 set
every memory at the floor of a window read on the derated late arrivals at
global routes, and the extracted skew came out 61.3 ps. With all memories
at the floor, the one that stood earliest once extracted set it
(g_pipe[1].u_level_1 at 275.2 ps against a leaf at 336.5 ps). h3 lowered the
floor and made memory heads weaker on the extracted layout, and its skew of
54.6 ps was set by registers at both ends (``u_merge.out_key[24]`` at 283.2
ps, ``u_target.out_table[6]`` at 337.7 ps), so h4 checks every head. The
segment cells of h4 took the delay cells from 2,314 to 1,598; the extra
hold buffers against h3 (+245) come with a tree that the repairs saw
differently, and were not traced further.

h5 moved every register with 60 ps of setup slack at SS 30% of the way
toward its head, at most 3 um, after the tree was built (17,347 registers).
The leaf wire fell from 6.17 to 5.32 pF, but the hold buffers rose by 449
and the skew to 55.7 ps, over the 54 ps aimed at, so it was not kept. Leaf
wiring stays as placement leaves it.

h4 is the release 1.4 base. Its memories stand 0 to 18 ps above their
floor, since a delay cell is 23 ps and the head's sizing reaches 5 ps. The
skew over flops and macro pins at SS is set by the memory g_pipe[1].u_level_5
(283.2 ps) and a leaf of g_pipe[1].u_root (``out_ptr[3]``, 335.4 ps).

3. Release 1.4 memories
=======================

The table of section 1.3 on the release 1.4 base.

===================  =====  =====  =======  =======  =======  ====  =====  =====
Memory               Lead,  Lead,  Pin      Through  Hold     Hold  Read   Input
                     tree   final  buffers  a gate   without  with
===================  =====  =====  =======  =======  =======  ====  =====  =====
g_pipe[0].u_ctx_mem  24.1   25.1   2        89       -13.5    5.4   278.4  79.7
g_pipe[0].u_level_1  24.3   14.2   9        8        -10.5    11.4  34.4   167.5
g_pipe[0].u_level_2  8.5    6.0    41       2        -27.3    15.1  41.6   33.7
g_pipe[0].u_level_3  12.8   12.0   22       18       -16.9    7.2   56.0   38.6
g_pipe[0].u_level_4  13.2   11.8   45       7        -13.2    15.2  33.8   41.3
g_pipe[0].u_level_5  13.3   10.8   18       17       -15.2    10.9  36.1   14.1
g_pipe[0].u_level_6  20.5   21.0   72       26       -16.1    7.7   47.4   27.9
g_pipe[0].u_level_7  20.6   16.3   9        5        -9.6     10.8  39.3   34.2
g_pipe[0].u_level_8  8.9    12.3   24       5        -7.6     13.6  40.3   34.1
g_pipe[0].u_root     25.2   22.2   4        0        -4.3     20.1  296.3  107.3
g_pipe[0].u_target   11.0   9.1    28       15       -10.9    6.4   340.0  28.1
g_pipe[0].u_res_mem  17.0   18.3   8        102      -17.6    6.2   153.5  77.2
g_pipe[1].u_ctx_mem  17.2   14.5   13       26       -23.3    6.0   285.7  108.0
g_pipe[1].u_level_1  15.7   13.5   26       65       -15.5    8.3   45.8   179.2
g_pipe[1].u_level_2  7.0    7.5    83       4        -10.9    15.2  50.7   30.2
g_pipe[1].u_level_3  20.1   16.3   33       6        -8.5     13.7  52.1   44.1
g_pipe[1].u_level_4  2.7    0.9    44       43       -20.3    9.2   40.0   38.9
g_pipe[1].u_level_5  24.9   26.0   21       10       -8.6     8.4   47.9   8.1
g_pipe[1].u_level_6  17.2   18.3   53       17       -9.2     10.7  30.4   32.8
g_pipe[1].u_level_7  2.3    2.6    74       74       -19.8    6.1   35.3   39.9
g_pipe[1].u_level_8  16.7   21.3   32       17       -9.9     9.9   41.6   24.9
g_pipe[1].u_root     15.9   15.8   2        0        -5.3     22.1  286.8  133.7
g_pipe[1].u_target   14.7   14.7   20       30       -13.4    5.2   344.9  18.0
g_pipe[1].u_res_mem  8.0    8.2    5        106      -16.0    4.5   161.0  103.1
u_encap              13.6   14.3   19       0        -17.9    13.5  306.1  121.1
===================  =====  =====  =======  =======  =======  ====  =====  =====

The buffers whose worst path ends at a memory fell from 2,473 to 1,399
(707 on pins, 692 through a gate). The leads of g_pipe[1].u_level_4 and
u_level_7 stay under 3 ps, because their capture registers stand early. The
input slack of g_pipe[1].u_level_5 (8.1 ps in the flow's extraction) is
the least of any memory: its lead grew from 6.3 to 26.0 ps, which the input
bound allowed on global routes with 10 ps kept, and sign-off reads the
block's worst setup at 689 ps as +19.1 ps. The figures of the whole release
1.4 build at both grades are in runs/release_6.rst.

4. Not checked
==============

The hold classes of section 1.1 rest on each chain's single worst path; a
chain that serves several endpoints is counted once, for that path. The
slack without a chain takes the chain's delay off the slack with it, wire
included, so it is a lower bound. The trials h2, h3 and h5 went through no
whole sign-off run, and h2 and h5 through no sign-off check at all. Why h4
took 245 more hold buffers than h3 was not traced. h5's register moves were
judged at the flow's final report and the clock check only, and the script
that made them is not kept.
