==============================================================
Run model_check_2: the FF model's setup of m_res_tready traced
==============================================================

The release 1.3 sign-off of 389a60f (runs/release_4.rst) failed the timing models' port check on
the base and on respin1, at FF only, on one pin:

::

    FAIL  views model: ff setup m_res_tready rise: model -55.36 ps, flat -54.50 ps, difference -0.86 ps beyond 0.55 ps
    FAIL  views model: ff setup m_res_tready fall: model -52.32 ps, flat -51.31 ps, difference -1.01 ps beyond 0.51 ps

The model was 0.86 and 1.01 ps optimistic, against bars of 0.55 and 0.51 ps. This record gives the
sessions that found the cause, the change to the check that followed (503e486), and the check on
the layouts of that build. Every session below ran on the routed base of the clean build of
389a60f (the layout of release 1.3), with the views' FF SPEF and the undriven func constraints
that the models are written from, FF libraries alone, in the router's timing engine, one session
at a time.

The flat path
=============

From ``m_res_tready`` at FF, the worst setup endpoints with their slack in ps, ideal slews at the
ports:

=========================================================  ========  ========
Endpoint                                                   Rise      Fall
=========================================================  ========  ========
``u_encap.credits[1]`` D                                   193.84    190.65
``u_encap.g_queue[2].u_gate.u_cell_7`` ENA (clock gate)    194.69    191.66
``u_encap.g_queue[1].u_gate.u_cell_8`` ENA                 194.75
``u_encap.filled[2]`` D                                    194.98
``u_encap.g_queue[2].u_gate.u_cell`` ENA                             192.66
=========================================================  ========  ========

The model's figures correspond to a slack of 194.70 (rise) and 191.66 ps (fall): those of the
clock gate's enable, not of ``credits[1]``. ``credits[1]`` stays the worst endpoint at every
input slew of the model's table (0 to 160 ps, swept on the port), so the model's choice is not a
matter of slew. At SS and TT the worst endpoint is ``filled[2]`` (71.64 and 153.26 ps), and the
models agree there.

The endpoint that the model does not see
========================================

In a scratch session the clock gate's enable (``u_cell_7`` ENA) was disconnected and the FF model
written again. Its setup of ``m_res_tready`` became -55.41 ps (rise) and -53.50 ps (fall): those of
the next endpoints, ``u_cell_8`` (194.75) and ``u_cell`` (192.84), while the flat worst stayed
``credits[1]`` at 193.84 and 190.65 ps. The model writer therefore times the path into
``credits[1]`` as faster than those.

That path at FF runs through two full adders: ``_092725_`` from A to its carry CON and from CON to
its sum SN, then ``_092728_`` from A to SN, and an AND2 into the D pin. The kit's ``FAx1`` has a
timing arc from its output CON to its output SN. Disabling single side inputs of the path's gates
moved the flat slack by 0 to 1.07 ps, none by the model's amount, so side-input slews are not the
cause.

The whole block timed without output arcs
=========================================

The three flat sessions of the model check were run again with every ``FAx1`` arc from CON to SN
disabled (465 cells: 261 SLVT, 101 RVT, 103 LVT), and compared with the models of 389a60f by the
unchanged comparison:

::

    PASS  views model: base: 7344 figures at SS, TT and FF within the bar, 12 listed by port

The only port figures that differ between the block timed with and without those arcs are the FF
setup of ``m_res_tready``: required time 0.85 ps (rise) and 1.01 ps (fall) later without them. At
SS and TT no port figure moves by 0.005 ps. The model writer leaves out arcs between two outputs of
one cell, and that alone explains the difference. The path without the arc (A to SN directly) is
shorter, so the model is optimistic on setup and clock-to-output where such a path is a port's
worst; hold and early figures cannot be made optimistic by a missing longer path.

The change
==========

The model is written by the router's model writer, which has no option for this. The check gained
a cause of its own (503e486):

- The flat session finds every arc between two outputs of one cell among the block's cells (only
  ``FAx1`` CON to SN), writes them to its figures, and writes every port figure a second time with
  them disabled, derated and not.
- scripts/views_model_exceptions.txt lists ``m_res_tready`` setup for the cause ``output-arc``, with
  its reason. A listed figure passes only if the model is within the bar of the block timed without
  those arcs; one that the cause does not explain fails, as does a listed figure whose flat session
  has no such timing.
- The summary names the arcs and their cell counts.
- ``make views-model-check-faults`` gains a third fault: the FF model's setup of ``m_res_tready``
  lowered by 3 ps. It fails as it must, with the cause taken off:

::

    FAIL  views model: ff setup m_res_tready rise: model -58.36 ps, flat -54.50 ps, difference -3.86 ps, -3.00 ps beyond 0.55 ps after the output-arc of 0.85 ps

The two earlier faults (the SS hold of ``s_req_tdata[34]`` raised by 3 ps, a TT port renamed)
failed as before. The flat sessions' other figures, timed with the arcs enabled, are the same to
the last digit as those of the release run, at all three corners.

The models stay as the writer made them. doc/integration.rst says that a top timing
``m_res_tready`` from the FF model takes 1.01 ps more setup margin at that pin (which has about
190 ps of setup slack at FF).

Check on the layouts of 389a60f
===============================

``make views-model-check`` of 503e486 on the views of the clean build of 389a60f, with the lines
and the listed figures of its summary:

::

    PASS  views model: base: 7342 figures at SS, TT and FF within the bar, 14 listed by port
    PASS  views model: respin1: 7342 figures at SS, TT and FF within the bar, 14 listed by port

=======  ============  =====================  =======================  ========================
Layout   Corner        Figure                 Model less flat (ps)     Beyond the cause (ps)
=======  ============  =====================  =======================  ========================
base     FF            setup rise / fall      -0.86 / -1.01            -0.00 / +0.00
respin1  FF            setup rise / fall      -0.85 / -1.01            +0.00 / +0.00
=======  ============  =====================  =======================  ========================

The reset inputs stay listed for their clock latency, as in run model_check_1. The views of the
respin revision were not built by the release run of 389a60f; all three are built and checked by
the release run of runs/release_5.rst.

Not done
========

- The trace's scratch sessions are not part of the flow; their figures are given here.
- Only arcs between two outputs are shown to be the cause. Other differences in the model writer's
  method would show up as figures beyond the bar, as this one did.
- The models are not corrected: an FF model with ``m_res_tready``'s setup raised by the cause was
  not written, so the hand-off keeps the 1.01 ps named above.
