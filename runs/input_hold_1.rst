=========================================================
Run input_hold_1: hold at the inputs without the drivers
=========================================================

Release 1.1 met hold at every input in sign-off, where each data input is
driven by a ``BUFx2_ASAP7_75t_L``, but its FF timing model, which has no
port drivers, read ``s_req_tdata[34]`` 3.1 ps short. The top may drive these
ports with any cell, so the block's input hold must not rest on that
driver's delay.

flow/input_hold.tcl times every input port of a routed layout at SS, TT and
FF, in the func and shift modes, once with the constraints' drivers and
once with none on any port, as the timing models see it. Each row gives the
worst hold end behind the port with the parts of its slack: the capture
clock's arrival at the register, the arrival of the reference register's
clock from which the port budgets count, the data path from the port to the
register, and the register's hold time. ``make check-input-hold`` runs the
twelve sessions on a layout and scripts/input_hold.py fails on any negative
slack, a missing table or an unread row. It is one of the own checks of
every layout. ``make check-input-hold-faults`` shows it failing on a table
with one port set to -0.50 ps and on a missing table.

Cause
=====

The tables below were read on the release 1.1 base (the clean build of
5c3bfc3) with the sign-off run's parasitics. The func and shift modes give
the same figures, since the scan flops keep their data-to-clock hold check
with the scan enable held high. ``scan_en`` and ``test_mode`` are held by
case analysis in both sign-off modes and have no hold check there; the
layout mode times the hold of ``scan_en`` alone.

======================  ======  ==========  ==============  =========  =========
Group, worst port       Driver  Slack (ps)  Clock less      Path (ps)  Hold (ps)
at FF                                       reference (ps)
======================  ======  ==========  ==============  =========  =========
request,                none    -3.56       32.3            38.5       -0.25
``s_req_tdata[34]``
request,                BUFx2   +3.15       35.1            56.8       8.51
``s_req_tdata[67]``
``m_res_tready``        none    +12.51      26.1            55.5       6.92
``m_exc_tready``        none    +3.42       26.1            46.4       6.86
APB, ``pwdata[1]``      none    +11.69      10.3            35.1       3.14
scan, ``scan_in[15]``   none    +6.14       13.5            32.1       2.49
======================  ======  ==========  ==============  =========  =========

The capture clock at the ingress registers arrives 26 to 35 ps after the
reference arrival at FF. About 20 ps of this is the on-chip variation
derate, which takes the reference's arrival early (0.95) and the capture
clock late (1.05) over an insertion of about 200 ps, with no common path to
credit between an external arrival and the register. The rest, about 12 ps
at ``s_req_tdata[34]`` (206.2 against 193.8 ps without the derate), is the
ingress register's clock arriving after the reference register's. With
the 10 ps hold uncertainty the data path from the port must give about
40 ps at FF. The port buffer and its wire give 32 to 56 ps, and the hold
buffers behind the request ports (335 in release 1.1) were placed against
timing that counted the port drivers, which are worth 0.8 to 9.8 ps of slack
at FF (the most at ``s_req_tdata[34]``).

Two causes in the flow were found:

- The layout mode drove every input with the closure's driver for hold as
  well as setup, so repair took the driver's delay as part of the path.
- The routed-layout ECO read the constraints saved at the clock tree, whose
  port budgets count from the reference register chosen there. On the
  release 1.1 base that register's clock read 302.5 ps at SS in the saved
  constraints, against 295.7 ps for the register that the constraints take
  on the routed extraction, as sign-off takes it. The ECO thus saw the
  request ports 6.8 ps kinder than sign-off.

The repair margin at these registers (flow/hold_margins.tcl) was 5 ps over
the 10 ps uncertainty, with the flow's 4 ps repair margin on top. It is
unchanged.

Fix
===

- constraints/gelada_rru.sdc gives the data inputs their driver for setup
  alone in the layout mode, so hold repair sees an ideal edge at each port.
  Sign-off's func and shift modes keep the driver for both checks. The
  synthesized netlist is byte-identical, since synthesis times setup only.
- flow/eco.tcl reads the constraints again on its extraction, so that the
  port budgets count from the reference register that sign-off takes, and
  sets the flow's hold margins again.

The ingress registers' clocking is unchanged.

After
=====

The base was rebuilt from synthesis with both changes and read in the same
way, with the parasitics of a sign-off ``--only slack,electrical`` run on
it.

=================  ======  ==============  ==============  ==============
Group              Driver  FF slack (ps)   TT slack (ps)   SS slack (ps)
=================  ======  ==============  ==============  ==============
request            none    +11.87          +33.51          +54.40
request            BUFx2   +16.63          +39.83          +62.89
``m_res_tready``   none    +13.83          +21.92          +36.84
``m_exc_tready``   none    +21.59          +31.26          +49.52
APB                none    +11.25          +18.39          +33.62
APB                BUFx2   +14.90          +24.41          +43.71
``scan_in``        none    +14.59          +18.37          +21.51
=================  ======  ==============  ==============  ==============

Every input meets hold at every corner in both modes, with and without the
drivers. The sign-off run on this layout gave setup +27.7 ps at SS and hold
+3.3 ps at FF, where the worst hold end is now a scan link inside pipe 1's
target stage.

Cost
====

All added cells are hold buffers behind the request ports. The other input
groups needed none, as in release 1.1. The hold report (flow/hold_report.tcl)
now counts the buffers whose chain starts at an input port by port.

=========================  ============  ============
Hold buffers               Release 1.1   This run
=========================  ============  ============
Behind ``s_req_tdata``     335           524
Other inputs               0             0
Memory inputs              901           691
Other clock head           885           924
Logic                      20            27
Scan links                 14            14
Total                      2,155         2,180
=========================  ============  ============

The layout differs from release 1.1 from the hold repair on, so the counts
of the other classes moved as well. The total stays within release 1.1's
2,155 and the 189 buffers added at the request ports.
