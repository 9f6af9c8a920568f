======================
Gelada-RRU Integration
======================

.. sectnum::
   :suffix: .

Design
======

Gelada-RRU is the VPC route resolution unit of the DPU. It takes requests from the parser on a
192-bit AXI4-Stream, sends results to the packet editor on a 256-bit AXI4-Stream and exceptions to
the slow path on a 64-bit stream, and has its tables written over APB. It is one flat hard block,
``gelada_rru``, in ASAP7, 340.254 um wide and 186.300 um tall, with 25 SRAM macros inside.

This document gives what the chip needs to place, clock, feed and time the block. The ports and
their protocols are specified in doc/interface.rst, and the design in doc/specification.rst.


Pins
====

Sides and layers
----------------

Data flow west to east, and the slow pins gather at the centre of the south edge. The sides are
summarized below.

=====================================================  =====  =====  ==========================
Ports                                                  Side   Layer  Position
=====================================================  =====  =====  ==========================
Request stream ``s_req_*``                             west   M4     spread over the edge
Result and exception streams ``m_res_*``, ``m_exc_*``  east   M4     middle of the edge
``clk``, ``rst_n``                                     south  M5     within 1 um of the centre
APB, ``pclk``, ``presetn``, test and scan              south  M5     within 45 um of the centre
=====================================================  =====  =====  ==========================

No pin lies on the north edge. Signals inside the block route on M2 to M7, and the supplies on M9.

Pin table
---------

Every signal port is listed below, by side and in order along the edge. Positions are pin centres,
counted from the lower left corner of the block. The table is generated from the routed DEF by
scripts/views_pins.py (``make views-pins``), and is written again whenever the pins move.

.. begin pin table, written by scripts/views_pins.py

============  ===  =====  =====  =====  ====================
Port          Dir  Width  Side   Layer  Position (um)
============  ===  =====  =====  =====  ====================
s_req_tdata   in   192    west   M4     y 0.780 to 185.484
s_req_tvalid  in   1      west   M4     y 3.564
s_req_tready  out  1      west   M4     y 32.268
m_res_tdata   out  256    east   M4     y 38.316 to 135.276
m_exc_tdata   out  64     east   M4     y 39.564 to 134.988
m_exc_tready  in   1      east   M4     y 50.988
m_exc_tvalid  out  1      east   M4     y 54.060
m_res_tvalid  out  1      east   M4     y 60.876
m_res_tready  in   1      east   M4     y 62.508
paddr         in   16     south  M5     x 125.196 to 215.052
scan_in       in   16     south  M5     x 125.388 to 126.828
scan_en       in   1      south  M5     x 131.244
scan_out      out  16     south  M5     x 155.532 to 185.580
clk           in   1      south  M5     x 170.988
rst_n         in   1      south  M5     x 171.084
test_mode     in   1      south  M5     x 206.508
pwrite        in   1      south  M5     x 206.604
pwdata        in   32     south  M5     x 206.700 to 210.540
pclk          in   1      south  M5     x 208.812
presetn       in   1      south  M5     x 209.196
prdata        out  32     south  M5     x 210.636 to 214.572
pstrb         in   4      south  M5     x 211.788 to 214.668
psel          in   1      south  M5     x 212.172
pready        out  1      south  M5     x 212.268
penable       in   1      south  M5     x 212.460
pslverr       out  1      south  M5     x 213.036
============  ===  =====  =====  =====  ====================

.. end pin table

The bits of a bus are not in bit order along the edge. The LEF abstract gives the place of each bit.


Clocks
======

Clocks and modes
----------------

The block has two clocks, which are asynchronous to each other and may run at any ratio, each at or
below its rated frequency. Their periods in the two modes are given below.

=====  =====================  ==================  ==================  ==================
Clock  Use                    func, 1.35 GHz      func, 1.45 GHz      shift
=====  =====================  ==================  ==================  ==================
clk    core                   740 ps              689 ps              10 ns (100 MHz)
pclk   APB, scan chain 15     10 ns (100 MHz)     10 ns (100 MHz)     10 ns (100 MHz)
=====  =====================  ==================  ==================  ==================

One layout serves both speed grades. Its constraints are constraints/gelada_rru_func.sdc and
constraints/gelada_rru_shift.sdc at 1.35 GHz, and gelada_rru_func_1450.sdc and
gelada_rru_shift_1450.sdc at 1.45 GHz, which differ in the core period and in the bound on the
paths between the clocks. Both clocks are timed with 25 ps of setup and 10 ps of hold uncertainty.
Every path between them is bounded by the core period of the grade and has no hold check, so the
top needs no relation between them in functional use. In the shift mode ``scan_en`` is timed
against each clock, and the paths from it into the other clock's scan enables are timed for setup
at the 10 ns shift period (section 4).

Clock insertion delay
---------------------

The port budgets of section 4 count from the mean clock arrival at the block's registers, not from
the ``clk`` pin. The parser and the packet editor must therefore be clocked at the time at which
``clk`` reaches the registers inside the block. The top delivers ``clk`` to the block's pin earlier
than to the parser and the editor by the block's insertion delay. The figures to balance against
are given below, from run release_9, the base's sign-off at 740 ps in the release build of
release 1.6. They are replaced when a later sign-off run is recorded.

=========================================================  ==========  ==========================
Figure                                                     Value       Run
=========================================================  ==========  ==========================
Clock latency at SS                                        308 ps      release_9
Clock skew                                                 32.8 ps     release_9
Spread of the port registers about the mean arrival        11.0 ps     release_9
Spread of every scan flop about the mean arrival (shift)   17.4 ps     release_9
=========================================================  ==========  ==========================

Each timing model carries the insertion delay of its own corner as the clock tree path of ``clk``
(``min_clock_tree_path`` and ``max_clock_tree_path``), so the top's tree builder can balance against
the block at every corner.


Port budgets
============

Each port has the external delay below, counted from the mean clock arrival at the block's
registers. The figures are those of constraints/gelada_rru.sdc and are held by the sign-off limits.
An input may arrive as late as its delay after the clock edge, and an output is valid by its delay
before the next edge. Minimum delays are 0, so the top must hold an input until the mean clock
arrival and may see an output change from that arrival on.

===================================================================  ===  =====  =========  ==========  =========
Ports                                                                Dir  Clock  func (ps)  shift (ps)  Load (fF)
===================================================================  ===  =====  =========  ==========  =========
``s_req_tvalid``, ``s_req_tdata``                                    in   clk    300        4,000
``s_req_tready``                                                     out  clk    300        4,000       3
``m_res_tready``                                                     in   clk    370        4,000
``m_res_tvalid``, ``m_res_tdata``                                    out  clk    370        4,000       10
``m_exc_tready``                                                     in   clk    330        4,000
``m_exc_tvalid``, ``m_exc_tdata``                                    out  clk    330        4,000       10
``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``, ``pstrb``  in   pclk   4,500      4,500
``prdata``, ``pready``, ``pslverr``                                  out  pclk   4,500      4,500       5
``scan_in[14:0]``, ``test_mode``                                     in   clk    300        4,000
``scan_en``                                                          in   both   300        4,000
``scan_out[14:0]``                                                   out  clk    300        4,000       5
``scan_in[15]``                                                      in   pclk   300        4,000
``scan_out[15]``                                                     out  pclk   300        4,000       5
===================================================================  ===  =====  =========  ==========  =========

``scan_en`` is held low in the func mode. In the shift mode it switches between shift and capture
and is timed against both clocks, from the mean arrival of ``clk`` into the scan flops and clock
gates of the core, and from that of ``pclk`` into the flops of chain 15. A change of ``scan_en``
must therefore fall within 0 to 4,000 ps after the edge of each clock, so the tester must place the
edges of the two shift clocks close enough for one change to meet both.

The block was closed with ``clk`` and ``pclk`` driven by a ``BUFx4_ASAP7_75t_L`` and every other
input by a ``BUFx2_ASAP7_75t_L``. ``rst_n`` and ``presetn`` have no budget against a clock. Each
enters a two-stage synchronizer, and its delay to it is bounded by the core period of the grade
without clock latency.

Every input meets hold at SS, TT and FF, in the func and shift modes, both with these drivers and
with none, against its minimum delay of 0 from the mean clock arrival and the 10 ps hold
uncertainty (``make check-input-hold`` in run release_9). The layout repairs the registers that
capture input ports without the drivers, so their hold does not rest on the driver's delay, and a
top may drive any input with any cell. Without drivers, the closest input at FF is ``scan_in[7]``
(+7.98 ps), and the request ports have +9.78 ps. The timing models give the same hold constraints within 0.01 ps
(``make views``). In the shift mode ``scan_en`` keeps +98.3 ps into the scan enables of the core
and +176.5 ps into those of chain 15 at FF without drivers (run release_9).


Resets and APB
==============

The rules below are those that the top must keep. doc/interface.rst gives them in full, with the
outcome of every reset in mid-traffic.

1. ``rst_n`` resets the core and ``presetn`` the APB side. Both are active low and asynchronous,
   and each passes a two-stage synchronizer of its own clock.
2. The block has no asynchronous reset, so a reset takes effect only while its clock runs. Each
   reset must stay low for at least two cycles of its running clock.
3. The core enters reset two ``clk`` edges after ``rst_n`` falls, and ``s_req_tready``,
   ``m_res_tvalid`` and ``m_exc_tvalid`` fall at that edge. ``s_req_tready`` rises again at the
   fourth ``clk`` edge after ``rst_n`` rises, because its register loads 1 only at the edge after
   the reset tree releases. The two valid outputs rise again only with the first output word after
   the reset. ``pready`` falls alike on ``pclk`` for ``presetn``, and the APB side leaves reset
   three ``pclk`` edges after ``presetn`` rises.
4. A core reset discards every request in flight and keeps the table contents. Software repeats the
   table writes that ended with an error or shortly before the reset.
5. The APB port is an APB4 slave. Every access crosses to ``clk`` and back, so ``pready`` stays low
   for a number of wait states that the master must accept, whatever it is. ``paddr[1:0]`` is
   ignored.
6. An access ends with ``pslverr`` for an address outside the map, a write to a read-only register,
   a ``WCMD`` write with memory 11 to 15, and an access begun or cut while the core is in reset.
7. In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are held low. ``test_mode`` high
   blocks both reset inputs.


Power
=====

Supply pins
-----------

The block has one supply, VDD, and its ground, VSS, both at the kit's core voltage. Their pins are
the M9 straps of the block's grid, listed below. The table is generated with the pin table of
section 2.2.

.. begin supply table, written by scripts/views_pins.py

===  ======  =====  ======  ==========  ==========  ================  ================
Net  Use     Layer  Straps  Width (um)  Pitch (um)  Strap x (um)      Strap y (um)
===  ======  =====  ======  ==========  ==========  ================  ================
VDD  power   M9     16      1.600       21.600      8.712 to 332.712  1.611 to 184.689
VSS  ground  M9     16      1.600       21.600      5.512 to 329.512  1.611 to 184.689
===  ======  =====  ======  ==========  ==========  ================  ================

.. end supply table

Grid and feed
-------------

The grid runs from the standard-cell rails on M1 and M2 through straps on M5, M6 and M7 to the
power-only straps on M8 and M9 (flow/pdn.tcl). The macros' M4 supply bars join it through M5
straps of their own. The supplies enter at the M9 straps alone.

The abstract blocks every layer from M1 to M9 over the whole outline. No top-level wire crosses the
block, and the top joins the supplies from above the M9 straps.

IR drop
-------

The static drop of run release_9 (release 1.6) is given below, against the limit of 3% of the
supply on each rail. The sign-off fed each net over all its M9 pins, at the power of the workload
at TT (223.0 mW at 1.35 GHz, 239.1 mW at 1.45 GHz). Each macro was counted at its Liberty power
with the specification's per-macro figure added, 163.7 mW for the 25 macros at 1.35 GHz, which is
far above the specification's own 54.5 mW, so the drop is an upper estimate. The drop of respin1
and of respin is the same to 0.01%.

====  ========  ========  =====
Net   1.35 GHz  1.45 GHz  Limit
====  ========  ========  =====
VDD   2.24%     2.40%     3%
VSS   2.33%     2.49%     3%
====  ========  ========  =====

These figures are the block's own drop, from its M9 pins to its cells, and the drop of the chip's
grid comes on top. A top that feeds the straps at a few points, such as bumps, sees more drop
inside the block than this run and must analyse the block with those points.


Views
=====

Building the views
------------------

The views of a routed layout are written by ``make views`` into build/views/base/, and by
``make views-respin`` for the two respin revisions into build/views/respin1/ and
build/views/respin/. The target reads the layout's results folder, which ``VIEWS_RESULTS`` can name
in place of the flow's, and writes its logs under build/views/work/. Each timing model is written in
a session of its own with only that corner's libraries loaded.

The target then checks the views and fails on any miss. Every file must be present and not empty.
Each model, the LEF abstract and the netlist must hold exactly the ports of the routed DEF, with
their directions. Each model must be of its corner's supply voltage, and the late clock-to-output
of ``m_res_tvalid`` (10 fF, ideal clock edge) must exceed the clock insertion, stay within the
740 ps period, and fall from SS through TT to FF. The mode constraints of each grade must carry
its period. ``make views-check-faults`` shows each check
failing on a folder with the SS and FF models swapped, a port renamed and a file missing.

Each timing model is then checked port by port against the routed block (``make
views-model-check``, which ``make views`` runs). At each corner the block is timed flat with that
corner's SPEF of the views, and the model alone in a wrapper that holds one instance of it. Both
sessions read the constraints that the models were written from, with only that corner's
libraries loaded. The port budgets count from the clock latency of a register inside the block,
which the wrapper does not have, so each budget is set in the wrapper at the time that the flat
timing finds at the port, and the check fails if the two differ. The figures below are compared,
each with the clock and the inputs ideal at the ports and the outputs at their loads of section 4.

================================  ==================================================================
Figure                            Compared with, in the flat block
================================  ==================================================================
Setup of every input              the worst check over the registers the input reaches, rise and
                                  fall, with every other data input at the side slew
Hold of every input               the worst check over the registers the input reaches, rise and fall
Early and late clock-to-output    the earliest and latest arrival at the output, rise and fall
Clock tree paths of clk and pclk  the least and greatest clock latency over the clock's sinks
================================  ==================================================================

The side slew is the top of the models' slew index, the largest ``max_transition`` of the model's
clock pins (317.65 ps at SS). The model writer times each input's setup with the other data inputs
at that slew and its hold with them at 0 ps, so the flat setup is timed likewise.

A figure passes if the model is within 1% of the flat figure or 0.5 ps, whichever is larger. The
check fails on any figure beyond this bar, on a port that either side lacks, on a figure that only
one side times, and on a session that ends with an error. It writes the largest difference per
corner and figure, with its port, to build/views/work/REVISION/model_check/summary.txt. A figure
that differs by the model's method is listed by port in scripts/views_model_exceptions.txt with
its cause and reason, and passes only if the difference less that cause is within the bar.
``make views-model-check-faults`` shows the check failing on an SS model whose hold of
``s_req_tdata[34]`` is raised by 3 ps, on a TT model with a port renamed, on an SS model whose
setup of ``rst_n`` is lowered by 3 ps, which its listed cause does not explain, on an SS model whose
setup of ``m_exc_tready`` is lowered by 1 ps, and on flat timing without the side slew figures.

Files
-----

The files of a views folder are listed below.

=========================  ======================================================================
File                       Contents
=========================  ======================================================================
gelada_rru.gds             layout, a copy of the flow's final GDS
gelada_rru.lef             LEF abstract of the block, with every layer blocked over the outline
gelada_rru.v               routed netlist, without physical cells
gelada_rru_ss.lib          timing model at SS (0.63 V, 100 C)
gelada_rru_tt.lib          timing model at TT (0.70 V, 25 C)
gelada_rru_ff.lib          timing model at FF (0.77 V, 0 C)
gelada_rru_ss.spef         parasitics for SS
gelada_rru_tt.spef         parasitics for TT
gelada_rru_ff.spef         parasitics for FF
gelada_rru_func.sdc        constraints of the func mode, as the sign-off reads them
gelada_rru_shift.sdc       constraints of the shift mode, as the sign-off reads them
gelada_rru_func_1450.sdc   constraints of the func mode at the 1.45 GHz grade
gelada_rru_shift_1450.sdc  constraints of the shift mode at the 1.45 GHz grade
=========================  ======================================================================

The kit's extraction rules hold one model, so the three SPEF files come from the same extraction.
In the base of release 1.1 they differ in 31 (TT) and 39 (FF) of the 70,567 nets against SS, in the
last digits of some values and, on two scan enable nets, in one node of the resistor network. Every
net's total capacitance is the same to five digits. The mode constraints are written out flat after
the files in constraints/ are read on the layout, with each port budget tied to the register whose
clock arrival is nearest the mean at SS.

Timing models
-------------

The models are extracted in the func mode, with ``test_mode`` and ``scan_en`` held low. They are
written from the func constraints without the port drivers, because a model counts the clock port's
driver into every arc, and the top times its own drivers.

The clock-to-output arcs and the clock tree paths carry the block's delays without the block's
on-chip variation derate of 5%, and the top's derate applies to them as to any cell. The setup and
hold of the inputs, the minimum period and the minimum pulse width are written with the derate,
because a top's derate of cell delays does not reach timing checks. At SS on the base of release
1.1, the hold of ``s_req_tdata[152]`` is 144.0 ps with the derate and 118.9 ps without it. The
macros' derate of 10% enters no port figure. Timed with that derate alone, no port figure of the
block moves by 0.01 ps, and it changes only the minimum period of the models. The model check
therefore compares setup and hold with the block timed under the derates of the constraints, and
the clock-to-output and the clock tree paths with the block timed without any derate. On the
three layouts of release 1.1, every port figure but the setup of the two reset inputs below
agrees within 0.6 ps (run model_check_1), and on those of release 1.2 within 0.63 ps (run
signoff_8).

The reset inputs ``rst_n`` and ``presetn`` are bounded by the core period (740 ps, or 689 ps at the
1.45 GHz grade) to their synchronizers with the clock latency ignored. The model's setup of these pins counts from the clock pin and holds the
synchronizer's clock latency (275 ps for ``rst_n`` at SS in the base of release 1.6), which the same bound on the model no
longer takes off, so that bound is looser by the latency. A top that keeps the bound must take the
model's ``max_clock_tree_path`` of the pin's clock off the period. The model check lists both pins
for this cause and passes them only where the difference is the latency within the bar.

The model writer leaves out timing arcs between two outputs of one cell. The only such arc in the
block is the full adder's carry to its sum (``FAx1`` ``CON`` to ``SN``, 451 cells in the base of
release 1.5), so a path through an adder's carry and then its sum is timed in the model by the
adder's direct arcs alone, which are shorter. The flat session of the model check also times the
block with those arcs disabled, and only ``m_res_tready`` moves: at FF its worst setup path runs
through two adders into ``u_encap.credits[1]``, and the FF model's setup of the pin is 0.86 ps
(rise) and 1.01 ps (fall) below the flat figure in the base, 0.85 and 1.01 ps in respin1 and in
respin (run release_5). The model's worst path there is the next endpoint, a clock gate's enable in
the output queue. At SS and TT another path into the credit logic is worse, and the models agree
with the flat figures. A top that times ``m_res_tready`` from the FF model of release 1.3 takes 1.01 ps more setup
margin at that pin; the pin has about 190 ps of setup slack at FF (run model_check_2). On the
layouts of release 1.4 to 1.6 the pin's models agree with the flat block within the bar, and the
check no longer lists it.

Because the model writer holds the other data inputs at the side slew when it times an input's
setup, an input whose worst path meets another input at a gate is timed with that input's slowest
edge. In the base of release 1.4 only the setup of ``m_exc_tready`` moved so by more than 0.05 ps:
``m_res_tready`` enters the worst path of ``m_exc_tready`` at the gate after its input buffer, and
the models' setup of ``m_exc_tready`` was 0.73 ps (SS), 0.58 ps (TT) and 0.25 ps (FF) above that
of the block with ideal inputs (run model_check_3). In the base of release 1.6 the largest such
figure is again at ``m_exc_tready``, +0.77 ps at SS, +0.51 ps at TT and +0.48 ps at FF (run
release_9). A
top that drives ``m_res_tready`` with an ordinary slew may take that much setup margin back at
``m_exc_tready``. The model check's summary gives the largest
such figure at each corner.

The models leave out the path exceptions that name an end point, which are the bounds of one core
period between ``clk`` and ``pclk``. No port of the models has arcs to both clocks, so no port arc
depends on them.

One set of models serves both speed grades. A model holds the block's arcs (setup, hold,
clock-to-output and clock tree paths), and none of them depends on the core period: the period
enters only the reset bound and the clock bounds above, which no arc carries, and the layout's
reserve on ``head_first``, which no sign-off mode and no model reads. ``make views`` proves this on
every layout. It writes the three models again from the func constraints of the 1.45 GHz grade
without the port drivers (``make views-grade-check``), and requires every pin attribute and every
table of every arc to equal the committed model's within the model check's bar, with the tables
read at the points of both. ``make views-grade-check-faults`` shows the check failing on an SS
model whose hold of ``s_req_tdata[34]`` is raised by 3 ps. A top of either grade reads the same
models with its own period. ``test_mode`` and ``scan_en``, which the func mode holds, and the unread inputs and
constant outputs that the sign-off configuration lists carry no arcs.

Views on the macros' abstract models
------------------------------------

The SRAM macros of the kit have an abstract view and a Liberty view at a typical corner only. The
views below rest on them.

=========================  ======================================================================
View                       Dependence on the macros' models
=========================  ======================================================================
Timing models at SS, FF    Inside the block, paths through the macros use their typical view
                           with a 10% derate at every corner. No port arc starts or ends at a
                           macro, so the arcs themselves hold no macro delay.
Timing model at TT         Inside the block, the macros' views are of this corner, with the same
                           10% derate.
GDS                        The three macro cells are referenced without a layout, because the
                           kit has none. Their layouts must be merged in before the chip's GDS
                           is complete, and LVS sees them as black boxes.
SPEF                       Wires end at the macros' abstract pins. The macros hold no
                           parasitics of their own.
Netlist                    The macros are cells without a netlist.
IR drop (section 6.3)      The macros draw the power that the specification assumes.
=========================  ======================================================================

The LEF abstract does not rest on them, since it blocks the whole outline.


Respin
======

The block has two respin revisions. respin1 carries the first change below alone, and respin
carries both. Neither changes anything at the ports. Their pins, port widths, word formats,
handshakes and supplies are those of the base, and the views of each are built from its own layout
with ``make views-respin``. The changes are internal and made in metal alone.

The first change limits each merge to eight consecutive recirculation grants. It changes only
which pass takes a pipe slot, and with it the order in which requests finish inside the block,
which doc/interface.rst leaves free. Words still leave in request order under the same handshakes.

The second change, in respin alone, resolves target type 5 as an exception with reason code 4
(``BLACKHOLE``) at retirement. At the ports, a request whose final target is of type 5 then leaves
on ``m_exc`` with the value 4 in the reason field ``m_exc_tdata[51:48]``, where the base and
respin1 send a result word on ``m_res`` with type 5. ``CNT_EXC`` then counts that request in place
of ``CNT_RES``. The slow path must accept the new reason code.
