==========================================================
Run release_4: clean sign-off of release 1.3 at two grades
==========================================================

A clean clone of commit 389a60f, with build/ linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``. It synthesized the design, built the
base layout and both respin revisions, ran the sign-off command on the six
configurations two at a time (``signoff run -j 7``, the second run of a pair
two minutes after the first), then the own checks of all three layouts and
their hand-off views. Every sign-off run wrote its figures to
runs/signoff.csv, which release 1.3 commits.

The routed DEF files of this build are byte for byte those of the layouts
built in the working tree from the same inputs and judged in
runs/grade_1.rst and runs/respin_6.rst:

==========  ====================================================================
Layout      SHA-256 of 6_final.def
==========  ====================================================================
base        dec204108b42dee5ae2eeb57be21908a0d3db8de3688aa7a43408d9ef9f61258
respin1     862262b5f9410fe7e69236ea045b23755c9d33dbca90b88106d34deecdbdbfcb
respin      4fa7c050a32c49537e9689d97cf3d9a8ea38a1926116fb4f2c32446788801cde
==========  ====================================================================

Sign-off
========

The sign-off command gave SIGNOFF PASS for all six configurations. Their
verdict lines, in the order the runs ended, are::

    SIGNOFF PASS gelada_rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_1450: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin1_1450: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS gelada_rru_respin_1450: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Each record check reads ``18 figures were written to runs/signoff.csv, not
compared`` (19 for a respin revision). The runs of a pair took 47 to 52
minutes, three pairs from 02:36 to 05:04 on 15 cores. The main figures of
each run are in runs/signoff_9.rst and runs/respin_6.rst.

Release bars
============

``signoff run --release`` was not run on release 1.3. The runs above are
whole runs with --record, which the command refuses together with
--release, and six more whole runs two at a time did not fit in the time
left. The figures that the release bars compare with are committed in
runs/signoff.csv.

Own checks
==========

The own checks of the three layouts then ran and passed, but for the
timing models' port check. On every layout the floorplan, cells and SLVT
share (13.3%), clock insertion and skew (at most 334 and 54 ps over flops and
macro pins, at SS), scan shift through the 16 chains, the four-state reset
check and hold at every input (60 cases, worst +5.38 ps for the base and
+5.54 ps for each revision, ``scan_in[7]`` at FF without a driver) passed.
Each revision's layer XOR found no difference on 40 layers, its spare-cell
map equalled the committed one, its model tests and grant bench passed
(respin1 14 of 14, respin 15 of 15), each spare-gate proof passed and failed
on its wrong gate as it must, and the three-job equivalence with the patched
RTL ended EQUIVALENT for synthesis, layout and spares.

The views of the base and of respin1 were built and their file checks
passed, including the period of each mode's constraints at each grade. Their
timing models failed the port check at FF on the setup of
``m_res_tready``::

    FAIL  views model: ff setup m_res_tready rise: model -55.36 ps, flat -54.50 ps, difference -0.86 ps beyond 0.55 ps
    FAIL  views model: ff setup m_res_tready fall: model -52.32 ps, flat -51.31 ps, difference -1.01 ps beyond 0.51 ps

Every other figure of the three corners lay within its bar. The model gives
the port 0.86 to 1.01 ps less setup than the flat block at FF, where the port
has about 190 ps of slack, and at SS and TT the two agree within the bar. The
cause was not traced. ``make signoff`` therefore ended with exit 2, after
181 minutes. Because the views target stops at the failed port check, the
grade check of the base and respin1 and the views of respin were not made by
it. They were made afterwards in the same build, as given below.


Views made afterwards
=====================

``make views-grade-check`` on the base wrote the three models again under the
1.45 GHz constraints and found them equal to the built ones::

    PASS  views grade: ss: the model under the 1.45 GHz constraints equals gelada_rru_ss.lib, 4517 pin groups and tables
    PASS  views grade: tt: the model under the 1.45 GHz constraints equals gelada_rru_tt.lib, 4517 pin groups and tables
    PASS  views grade: ff: the model under the 1.45 GHz constraints equals gelada_rru_ff.lib, 4517 pin groups and tables

