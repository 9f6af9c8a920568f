=================================================================
Run model_check_3: the models' setup of m_exc_tready traced
=================================================================

The timing models' port check failed on the release 1.4 layouts on one pin (runs/release_6.rst). A
build of commit cb9cf83 (``make synth``, ``make layout``, ``make views``) failed in the same way:

::

    FAIL  views model: ss setup m_exc_tready rise: model -26.85 ps, flat -27.59 ps, difference +0.74 ps beyond 0.50 ps
    FAIL  views model: tt setup m_exc_tready rise: model -36.82 ps, flat -37.40 ps, difference +0.58 ps beyond 0.50 ps

The models are pessimistic there. The SS model wants the pin 0.74 ps (rise) and 0.43 ps (fall)
earlier than the routed block does. The sessions below ran on the routed base of that build, with
the views' SS SPEF, the undriven func constraints that the models are written from and the SS
libraries alone, in the router's timing engine, one session at a time.

Trace
=====

The model's figure is the first entry of its setup table, at 0 ps on the clock and on the pin, so
no interpolation enters it. The worst flat path at SS runs through the input buffer, an AO21, an
AOI21 and a buffer, another AO21, a NOR2x1 and an AO32 into a hold buffer:

::

       Slew    Delay     Time   Description
      0.000    0.000  649.396 ^ m_exc_tready (in)
     22.884   15.249  705.185 v remap9803/Y (AOI21x1_ASAP7_75t_SL)
     14.458   28.793  734.195 v rebuffer12868/Y (BUFx2_ASAP7_75t_L)
     63.336   30.517  793.699 ^ _064046_/Y (NOR2x1_ASAP7_75t_SL)
     13.393   37.750  880.664 ^ hold14904/Y (BUFx4_ASAP7_75t_R)
                     880.701   data arrival time
                     973.890   data required time
                      93.190   slack (MET)

The 63 ps at the NOR2x1 come from its side input B (62.2 ps through B, 55.7 ps through the path's
input A). The model was written again in scratch sessions after one change at a time, and the
flat setup of the pin was read in the same session. The rise figures are given below in ps.

==========================================================  ========  ========  ==========
Change                                                      Flat      Model     Difference
==========================================================  ========  ========  ==========
none                                                        -27.59    -26.85    +0.74
NOR2x1 ``_064046_`` B to Y disabled                         -28.81    -28.07    +0.74
hold buffer disabled (worst end a clock gate's enable)      -39.07    -38.33    +0.74
every derate at 1.0                                         -53.58    -52.88    +0.70
pin at 5 ps (the model's second column)                     -26.36    -25.65    +0.71
``m_res_tready`` at 317.65 ps                               -26.85    -26.85    0.00
==========================================================  ========  ========  ==========

So neither the slew at the NOR2x1, nor the end point with its clock branch, nor the derates, nor
the pin's own slew account for it. ``m_res_tready`` does. Its input buffer (``input410``) drives
the A2 pin of ``remap9803``, the AOI21 on the path. With ``m_res_tready`` at 317.65 ps the fall slew
after that gate goes from 22.88 to 25.37 ps, the next buffer takes 0.71 ps longer and the AO21
after it 0.02 ps, and the slack becomes 92.455 ps, the model's 92.45 ps. The flat setup of the pin
stays at -27.59 ps with ``m_res_tready`` at 0 to 20 ps, and reads -27.49, -27.29 and -26.85 ps at
80, 160 and 317.65 ps.

317.65 ps is the top of the SS model's slew index, the ``max_transition`` of its ``clk`` pin. The
model writer holds the other inputs there by itself. With 20 ps set on every input before the
write, the flat setup of the pin became -22.79 ps and the model kept -26.85 ps, and the timing of
the session was the same after a write as before it. Timed with every other data input at
317.65 ps and each input at 0 ps in turn, the setup of every input at SS agrees with the model
within 0.006 ps, ``penable`` (0.05 ps before) among them. At 308.14 ps (the ``pclk`` pin's limit)
``m_exc_tready`` is 0.03 ps off, and at 320 ps 0.005 ps. Hold is written with the other inputs at
0 ps. At 317.65 ps the hold of ``psel`` moves 0.04 ps away from the model, which agrees with the
block within 0.005 ps with ideal inputs.

A table of one pin cannot follow the slew of another, so the writer takes the slowest slew of its
index for setup and the fastest for hold, which is safe for any driver of the other inputs up to
that limit. The models are right by their own method. The flat session timed every input with all
others ideal, which is another quantity, and that is the script that was wrong. Only
``m_exc_tready`` shows it beyond the bar, because ``m_res_tready`` joins its worst path two gates
after the input buffer and its slow edge then sets the slew of the path. The difference of 0.06 ps
on release 1.1 was not traced again.

Change
======

The flat session now also times the setup of each input with every other data input at the side
slew and the input itself at 0 ps, with the derates and again without the arcs between two outputs
of one cell (flow/views_model.tcl). ``make views-model-check`` takes the side slew from each
corner's model as the largest ``max_transition`` of its clock pins (``views_model.py slew``), and a
flat session without it ends with an error. The comparison takes an input's setup from those
figures and its hold as before, fails where the flat timing lacks them, and writes the largest
setup that the side slew adds at each corner into the summary. The rule holds for any pin whose
path meets another input, so nothing is listed by port. doc/integration.rst states the rule and
the pessimism of ``m_exc_tready``.

The fault of the cause listing had lowered the FF setup of ``m_res_tready``, which b0de0e8 no
longer lists, so ``make views-model-check-faults`` had failed at that step. It now lowers the SS
setup of ``rst_n``, which is listed for its clock latency. Two faults were added. An SS model with
the setup of ``m_exc_tready`` lowered by 1 ps is within the bar of the block with ideal inputs
(-27.85 against -27.59 ps, the earlier comparison passed it at SS) and must fail against the side
slew figures. Flat figures without the side slew lines must fail too. The target passed. The first four faults failed with one line each and
no other, and the last with 1,620 lines like its line below, one for each input, edge and corner,
and the two reset listings found unused:

::

    FAIL  views model: ss hold s_req_tdata[34] rise: model 182.41 ps, flat 179.41 ps, difference +3.00 ps beyond 1.79 ps
    FAIL  views model: tt s_req_tvalid: not found in the model timing
    FAIL  views model: ss setup rst_n rise: model -140.44 ps, flat 135.94 ps, difference -276.38 ps, -3.00 ps beyond 1.36 ps after the clock-latency of 273.38 ps
    FAIL  views model: ss setup m_exc_tready rise: model -27.85 ps, flat -26.85 ps, difference -1.00 ps beyond 0.50 ps
    FAIL  views model: ss m_exc_tready: flat_ss.txt: no side_slew_derated_required_max_rise of m_exc_tready

Results
=======

``make views`` and ``make views-respin`` then passed on all three layouts of the build, with the
grade checks:

::

    PASS  views model: base: 7344 figures at SS, TT and FF within the bar, 12 listed by port

The setup of ``m_exc_tready`` in the base, model less flat, is given below in ps. The models of
the respin revisions give the pin 0.01 to 0.04 ps less.

======  =====  =======  ===================  ===================
Corner  Edge   Model    Before (ideal)       After (side slew)
======  =====  =======  ===================  ===================
SS      rise   -26.85   -27.59, +0.74        -26.85, +0.00
SS      fall   -20.93   -21.36, +0.43        -20.93, +0.00
TT      rise   -36.82   -37.40, +0.58        -36.82, +0.00
TT      fall   -35.57   -35.77, +0.20        -35.58, +0.01
FF      rise   -38.26   -38.51, +0.25        -38.26, -0.00
FF      fall   -36.36   -36.45, +0.09        -36.36, -0.00
======  =====  =======  ===================  ===================

The largest setup difference of any input is now 0.01 ps at every corner on all three layouts. The
hold, clock-to-output and clock tree figures and the two reset listings are unchanged. The
comparison of this commit before the change, run on the same flat figures without the side slew
lines, failed respin1 and respin with the same two lines as release_6 (respin +0.74 and +0.58 ps).

Times
=====

===================================  ==========
Step                                 Time
===================================  ==========
``make synth``                       10 s
``make layout``                      229 s
``make views``, before (failed)      65 s
``make views``, after                86 s
``make views-model-check``, after    22 s
``make views-model-check-faults``    13 s
``make respin-build``, each          34, 38 s
``make views-respin``                180 s
===================================  ==========

The side slew timing adds under a second to each flat session.

Not checked
===========

- ``make signoff`` and ``make ci`` were not run on this change.
- Only the first entry of each table is compared. At 5 to 40 ps on ``m_exc_tready``, with the
  clock at 0 ps, the SS model and the block with the other inputs at the side slew agree within
  0.03 ps. No other point was tried.
- Whether the writer holds the inputs of ``pclk`` at ``pclk``'s limit or at ``clk``'s is not known.
  The two give the APB inputs the same setup within 0.006 ps.
- The hold rule rests on ``psel`` alone, the only input whose hold moved with the side slew.
- The clock-to-output differences of up to 0.56 ps do not change with the side slew, and their
  cause is still not traced.
- The models are as the writer makes them. A top that drives ``m_res_tready`` faster than the limit
  keeps up to 0.73 ps of unneeded setup at ``m_exc_tready``.
