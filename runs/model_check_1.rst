=============================================================
Run model_check_1: the timing models against the routed block
=============================================================

The hand-off timing models of the three release 1.1 layouts were checked port by port against the
routed block. ``make views FLOW_VARIANT=REVISION`` ran on commit 450f62a for base, respin1 and
respin, with ``VIEWS_RESULTS`` set to the release build's results folder
(/var/cache/gelada/rel_build/flow/results/asap7/gelada_rru/REVISION). At each corner the block
was timed flat with the views' own SPEF, and each model alone in a one-instance wrapper, both
under the undriven func constraints that the models were written from, one corner a session.
Compared were the setup and hold of 257 inputs, the early and late clock-to-output of 353
outputs, rise and fall, and the clock tree paths of ``clk`` and ``pclk``. The bar of each figure
is 1% of the flat figure or 0.5 ps, whichever is larger. All three layouts passed, with the line
below for each.

::

   PASS  views model: base: 7344 figures at SS, TT and FF within the bar, 12 listed by port

Derates
=======

The models do not treat the derates alike. A session that wrote the SS model of the base again
with every derate at 1.0 gave the same clock-to-output and clock tree paths (``m_res_tvalid`` late
520.85 ps at 10 fF, ``clk`` 270.17 to 322.11 ps), but other setup and hold tables (hold of
``s_req_tdata[152]`` falling 143.97 ps with the derates, 118.86 ps without) and another minimum
period (729.44 ps, 688.56 ps). The setup and hold of the inputs therefore carry the 5% derate,
and the output arcs and clock tree paths do not. With the macros' derate set to 0.5 and 1.5
instead, only the minimum period changed. The check compares setup and hold with the block timed
under the constraints' derates, and the other figures with the block timed under none. Timed with
the macros' 10% alone, no port figure of any layout moved by 0.01 ps, so that derate enters no
port figure and the check would fail on an output that it moved. doc/integration.rst said before
that the models carry no derate at all, which held only for the output arcs.

Largest differences
===================

The largest difference of each corner and figure, model less flat, is given below in ps with its
port, from build/views/work/REVISION/model_check/summary.txt.

======  ===========  ===============================  ===============================  ===============================
Corner  Figure       base                             respin1                          respin
======  ===========  ===============================  ===============================  ===============================
SS      setup        +0.01 ``m_exc_tready`` fall      +0.02 ``m_exc_tready`` fall      +0.02 ``m_exc_tready`` fall
SS      hold         +0.01 ``s_req_tdata[25]`` fall   +0.01 ``s_req_tdata[42]`` rise   +0.00 ``s_req_tdata[66]`` rise
SS      late         +0.56 ``scan_out[14]`` rise      +0.56 ``scan_out[14]`` rise      +0.56 ``scan_out[14]`` rise
SS      early        -0.50 ``prdata[18]`` rise        -0.50 ``prdata[18]`` rise        -0.50 ``prdata[18]`` rise
SS      clock tree   0.00                             0.00                             0.00
TT      setup        +0.06 ``m_exc_tready`` rise      +0.05 ``m_exc_tready`` rise      +0.05 ``m_exc_tready`` rise
TT      hold         -0.01 ``penable`` rise           -0.01 ``penable`` rise           -0.01 ``penable`` rise
TT      late         +0.44 ``scan_out[3]`` rise       +0.44 ``scan_out[14]`` rise      +0.45 ``scan_out[14]`` rise
TT      early        -0.33 ``m_res_tdata[72]`` fall   -0.33 ``m_res_tdata[72]`` fall   -0.33 ``m_res_tdata[72]`` fall
TT      clock tree   0.00                             -0.01 ``clk`` max rise           0.00
FF      setup        +0.04 ``m_exc_tready`` rise      +0.04 ``m_exc_tready`` rise      +0.04 ``m_exc_tready`` rise
FF      hold         0.00                             0.00                             0.00
FF      late         +0.40 ``scan_out[14]`` rise      +0.40 ``scan_out[14]`` fall      +0.40 ``scan_out[14]`` rise
FF      early        -0.26 ``m_res_tdata[74]`` rise   -0.26 ``m_exc_tdata[11]`` rise   -0.26 ``m_exc_tdata[11]`` rise
FF      clock tree   0.00                             0.00                             0.00
======  ===========  ===============================  ===============================  ===============================

The bar of the largest output figures is 2.7 to 5.5 ps, and that of most setup figures is the
0.5 ps floor. The output differences of up to 0.56 ps were not traced.

Listed by port
==============

``rst_n`` and ``presetn`` are bounded by 740 ps to their synchronizers with the clock latency
ignored. The model's setup of each counts from the clock pin and holds the synchronizer's latency,
so under the same bound the model reads looser by that latency. They are listed in
scripts/views_model_exceptions.txt, and the check takes the latency at the synchronizer from the
flat timing and requires the rest to be within the bar. The base gave the figures below, rise and
fall alike within 0.01 ps, and both respin revisions the same within 0.01 ps.

=======  ===========  ===========  ===========  ====================
Port     SS (ps)      TT (ps)      FF (ps)      Beyond the latency
=======  ===========  ===========  ===========  ====================
rst_n    -279.68      -217.14      -181.09      0.01 ps or less
presetn  -80.92       -62.26       -51.22       0.01 ps or less
=======  ===========  ===========  ===========  ====================

Faults
======

``make views-model-check-faults`` ran after each layout's check and passed on all three. It
raised the hold table of ``s_req_tdata[34]`` rising by 3 ps in a copy of the SS model, and
renamed ``s_req_tvalid`` in a copy of the TT model. The check failed on each, and on nothing else.

::

   FAIL  views model: ss hold s_req_tdata[34] rise: model 235.49 ps, flat 232.49 ps, difference +3.00 ps beyond 2.32 ps
   FAIL  views model: tt s_req_tvalid: not found in the model timing

Time
====

The check took 35 to 37 s a layout alone (three flat sessions, three wrapper sessions and the
comparison), and ``make views`` with it 129 to 148 s.

Not checked
===========

- Each table is compared at one point only: the clock and inputs ideal at the ports (0 ps) and
  the outputs at their loads of the port budgets. Other slews and loads are not checked.
- The minimum period and minimum pulse width of the models, which carry the derates, are not
  compared.
- The flat reference and the models come from the same timing engine and the same SPEF, so a
  fault that both share is not seen. The clock tree paths are compared with that engine's own
  clock latency report.
- Only the func mode is modelled and checked. The 31 pins without arcs (``scan_en``,
  ``test_mode`` and the unread or constant ports) are checked only for having no figure on either
  side.
