===========================================
Run scan_enable_1: scan_en timed in shift
===========================================

The constraints held ``scan_en`` by case analysis in both sign-off modes,
at 1 in shift and at 0 in func. The layout mode timed only its hold, and
only into ``clk``, with a comment that it switches in the shift mode's 10 ns
period, where the sign-off times it. No sign-off run timed a path from
``scan_en`` at any corner, so its switch into the 18,857 scan flops, the
spare flops and the clock gates' test enables, and its hold into the 96
``pclk`` flops of chain 15, were checked nowhere. scripts/input_hold.py
listed the port as untimed in shift and passed.

Change
======

constraints/gelada_rru.sdc leaves ``scan_en`` free in the shift mode, so
that it is timed at the 10 ns shift clock for setup and hold at SS, TT and
FF into the scan enables of both clocks. The func mode still holds it at 0.

- ``scan_en`` keeps its delay against ``clk`` (4,000 ps, minimum 0, from the
  mean arrival), and the shift mode gives it the same delay against ``pclk``
  with ``-add_delay``, for chain 15.
- The clock-wide crossing bounds would take the ``clk`` delay into chain 15
  and the ``pclk`` delay into the core as crossings, bounded by one core
  period from a 4,000 ps input delay. In the shift mode the bounds therefore
  start at the ``pclk`` registers and end at the ``pclk`` registers' inputs
  other than their scan enables. Those two pairings are then timed for setup
  at the 10 ns shift period and have no hold check, as every crossing. A
  false path on them, tried first, failed the sign-off's crossing rule
  (``clk to pclk: no bound on the paths to reset_apb$_DFF_P_/SE ... and 94
  more``).
- The func and layout modes keep the clock-wide bounds, so synthesis gave a
  byte-identical netlist. Written with the register lists in the layout
  mode too, it gave 55,914 cells in place of 56,097.
- The layout mode still cuts ``scan_en`` from ``pclk``, with the reason
  rewritten. Timing that hold in the layout as well (layout t1 below) found
  nothing to repair but changed the layout, and cost 13 ps of setup at both
  grades. Without it the flow rebuilt the release 1.4 base byte for byte
  (DEF, netlist and SPEF).

make check-input-hold now times every input into each clock that it
reaches, so ``scan_en`` has a row for ``clk`` and one for ``pclk`` in
shift. It fails on any port that a mode leaves untimed unless the mode holds
it (``test_mode`` in both modes, ``scan_en`` in func) or no register reads it,
and on ``scan_en`` not timed into both clocks in shift.
``make check-input-hold-faults`` shows it failing on tables with ``scan_en``
untimed in shift, as the old tables had it, and with its ``pclk`` rows taken
out. make scan-enable-paths reads setup and hold from ``scan_en`` by clock and
corner on a sign-off run's parasitics (scripts/scan_enable_paths.tcl).

Figures
=======

The worst setup and hold from ``scan_en`` in the shift mode are given below
by corner and capture clock, from make scan-enable-paths on the parasitics of
the sign-off runs after the change, with the port drivers of the
constraints. Both grades give the same figures to 0.01 ps, since the grade
changes only the core period of the func mode and the crossing bound.

======  =====  ==========  =========================================  =========  ======================================================
Corner  Clock  Setup (ps)  Setup endpoint                             Hold (ps)  Hold endpoint
======  =====  ==========  =========================================  =========  ======================================================
SS      clk    +4898.5     g_pipe[1].u_pipe.u_merge.u_gate.u_cell/SE  +208.2     g_pipe[0].u_pipe.u_level_4.a_window[22]$_DFF_P_/SE
SS      pclk   +4813.3     u_apb_reset.u_sync.q$_DFF_P_/SE            +295.2     u_cfg_sync.access_address[11]$_DFFE_PP_/SE
TT      clk    +5242.6     g_pipe[1].u_pipe.u_merge.u_gate.u_cell/SE  +134.6     g_pipe[0].u_pipe.u_level_4.b_stride_bits[2]$_DFF_P_/SE
TT      pclk   +5168.6     u_apb_reset.u_sync.q$_DFF_P_/SE            +207.6     u_cfg_sync.access_address[11]$_DFFE_PP_/SE
FF      clk    +5429.1     g_pipe[1].u_pipe.u_merge.u_gate.u_cell/SE  +91.1      g_pipe[0].u_pipe.u_level_4.b_stride_bits[2]$_DFF_P_/SE
FF      pclk   +5359.8     u_apb_reset.u_sync.q$_DFF_P_/SE            +152.1     u_cfg_sync.access_address[11]$_DFFE_PP_/SE
======  =====  ==========  =========================================  =========  ======================================================

Every one of the 20,118 pins that ``scan_en`` drives is timed into exactly
one clock at every corner, 20,022 into ``clk`` and 96 into ``pclk``. Before
the change none was timed. The closest hold is at FF into ``clk``, on a flop of
trie level 4 in pipe 0. Without the port drivers make check-input-hold reads
+86.9 ps into ``clk`` and +148.4 ps into ``pclk`` at FF. The sign-off
slack lines of the shift mode are unchanged, since ``scan_en`` paths are
nowhere near the worst::

    pass setup/shift/SS: 0.1638 ns (at least 0), u_cfg_sync.access_address[3]$_DFFE_PP_/QN
      to u_cfg_sync.read_data[30]$_DFFE_PP_/D
    pass hold/shift/FF: 0.004933 ns (at least 0), g_pipe[0].u_pipe.u_level_2.b_pass_m1[1]$_DFF_P_/QN
      to g_pipe[0].u_pipe.u_level_6.b_key[55]$_DFF_P_/SI

The sign-off groups slack, sdc, constrained, exceptions and clocks pass at
both grades. The figures of the whole design are set side by side below, from the
sign-off runs before the change (740 ps, and release_6 at 689 ps), after it
on the rebuilt base, and on layout t1.

============================================  ==========  ==========  ==========
Figure                                        Before      After       t1
============================================  ==========  ==========  ==========
Setup at SS, func, 740 ps                     +70.1 ps    +70.1 ps    +57.1 ps
Setup at SS, func, 689 ps                     +19.1 ps    +19.1 ps    +6.1 ps
Setup at SS, shift, 740 ps                    +163.8 ps   +163.8 ps   +134.0 ps
Setup at SS, shift, 689 ps                    not run     +112.8 ps   +83.0 ps
Hold at FF, both modes and grades             +4.9 ps     +4.9 ps     +3.1 ps
Worst input hold, make check-input-hold       +8.16 ps    +8.16 ps    +9.87 ps
``scan_en`` pins timed in shift               0           20,118      20,111
============================================  ==========  ==========  ==========

Not checked
===========

Only the sign-off groups named above were run. The rest of the sign-off,
the views (whose shift SDC is written from these constraints) and the
respin revisions were not run on the changed constraints. The exceptions'
figures change (about 104,300 timed endpoints in place of 84,204, and 9
exceptions in place of 10 covering 21,014 endpoints in place of 896), and
the record check was not run. Layout t1 was judged by the groups above alone and is not kept.
