============================================================
Run recovery_1: where the cells and the power of the base go
============================================================

The layout measured here is the clean build of commit 130794a that
runs/signoff_6.rst records. Its routed DEF is byte for byte the one of release
1.0 (commit 8043810, whose layout is that of df3b642), so the figures hold for
the released base. No layout or sign-off run was made for this record. Two new
scripts read the build as it stands:

- scripts/cell_origin.py sorts every instance of the final DEF by origin, from
  its name, its cell and the synthesized netlist, and adds the area from the
  kit's LEFs and the power at TT on the workload from sign-off's
  power/instances.tsv.
- scripts/clock_capacitance.py walks the clk network from the port to the clock
  pins on the DEF's nets and adds the wire capacitance of sign-off's TT SPEF to
  the TT Liberty input capacitance of the loads.

Both ran through the targets of flow/recovery.mk:

::

    make -f Makefile -f flow/recovery.mk cell-origin clock-capacitance recovery-faults

The reports are build/recovery/cell_origin.rpt and
build/recovery/clock_capacitance.rpt.

Baseline
========

The table below gives the instances of the base by origin, with their area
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

flow/hold_report.tcl itself was not run in OpenROAD for this record. The
clock capacitance uses one SPEF, since sign-off's extraction gives the same
wire capacitance at every corner (132.3 pF), and Liberty's pin capacitance at
TT. It takes no account of the workload's activity.
