=====================================================================
Run release_5: release sign-off of release 1.3 under the release bars
=====================================================================

A clean clone of commit 65bb6ea, with build/ linked to an empty folder, ran
plain ``make signoff``, whose ``SIGNOFF_FLAGS`` default to ``--release``. It
synthesized the design, built the base layout and both respin revisions, ran
the sign-off command on the six configurations two at a time (``signoff run
-j 7 ... --release``, the second run of a pair two minutes after the first),
then the own checks of all three layouts and the hand-off views of all three
with their model and grade checks. 65bb6ea holds the inputs of 389a60f (the
build of runs/release_4.rst) with the model check's change of 503e486, run
records and documents; no input of synthesis or of the layouts differs.

The run began at 11:49 and ended at 13:18, 89.5 minutes (``real
89m29s``), with exit code 0, on a machine of 15 cores and 47 GB under Debian 13, with the tool
versions of tools/README.rst.

The routed DEF files are byte for byte those of runs/release_4.rst:

==========  ====================================================================
Layout      SHA-256 of 6_final.def
==========  ====================================================================
base        dec204108b42dee5ae2eeb57be21908a0d3db8de3688aa7a43408d9ef9f61258
respin1     862262b5f9410fe7e69236ea045b23755c9d33dbca90b88106d34deecdbdbfcb
respin      4fa7c050a32c49537e9689d97cf3d9a8ea38a1926116fb4f2c32446788801cde
==========  ====================================================================

Sign-off under the release bars
===============================

The sign-off command gave SIGNOFF PASS for all six configurations with
``--release``. Their verdict lines, in the order the runs ended, are::

    SIGNOFF PASS gelada_rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_1450: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin1_1450: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS gelada_rru_respin_1450: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each run's record check compared its figures with runs/signoff.csv, which
release 1.3 committed from runs/release_4.rst, and passed: ``20 of 20 items
passed`` for the base at each grade, ``21 of 21`` for each respin revision.
The pairs ran from 11:54 to 12:15 (base), 12:15 to 12:38 (respin1) and
12:38 to 13:02 (respin).

The main figures, as the runs printed them:

=========================  =========  ============  ===========  ==========  ===============
Configuration              Period     Setup at SS   Hold         Power (TT)  Cell area
=========================  =========  ============  ===========  ==========  ===============
gelada_rru                 740 ps     +61.0 ps      +4.0 ps      225.96 mW   11,859 um2
gelada_rru_1450            689 ps     +10.0 ps      +4.0 ps      242.31 mW   11,859 um2
gelada_rru_respin1         740 ps     +60.3 ps      +4.0 ps      225.99 mW   11,859 um2
gelada_rru_respin1_1450    689 ps     +9.3 ps       +4.0 ps      242.32 mW   11,859 um2
gelada_rru_respin          740 ps     +60.3 ps      +4.1 ps      225.99 mW   11,859 um2
gelada_rru_respin_1450     689 ps     +9.3 ps       +4.1 ps      242.33 mW   11,859 um2
=========================  =========  ============  ===========  ==========  ===============

Synthesis gave 56,097 cells for the base (56,086 for respin1's patched tree,
55,718 for respin's). The bench figures are those of the record: 974
requests per 1,000 cycles, a direct hit in 28 cycles, a four-pass request
in 103.

Own checks
==========

The own checks of the three layouts ran after the sign-off runs and all
passed:

- Floorplan of the placed base: every item passed, among them the outline
  (340.25 x 186.30 um), 25 fixed macros, pin sides and layers, 18,857 scan
  flops and 897 spare cells.
- Cells of each routed layout: utilization 65.0% of the core, SLVT 9,302 of
  69,841 logic cells (13.3%, at most 32%), 897 spare cells in 69 groups.
- Clock over 18,761 flop and 29 macro clock pins: insertion at most 334 ps
  and skew at most 54 ps at SS; 216/36 ps at FF and 259/42 ps at TT for the
  base, 216/37 ps at FF for each respin revision.
- Scan shift of the routed netlist: 18,857 flops on 16 chains, each pattern
  out after exactly its length. The four-state reset check of the RTL and
  of each routed netlist: 5 control outputs known 5 cycles after release.
- Hold at every input: 60 group, mode, corner and driver cases each, worst
  +5.38 ps for the base and +5.54 ps for each revision, ``scan_in[7]`` at
  FF in func without a driver.
- Each respin revision: layer XOR with no difference on 40 layers, the
  spare-cell map written equal to the committed one (the clone stayed
  clean), its model tests (respin1 33, respin 34) and grant bench passed (respin1 14 of 14,
  respin 15 of 15 with the blackhole case), each spare-gate proof passed
  (``grant_limit`` 25 signal pairs with 26 cells, ``blackhole`` 14 pairs with
  10 cells) and failed on its wrong gate as it must, and the three-job
  equivalence with the patched RTL ended EQUIVALENT for synthesis, layout and
  spares.

Views and their model and grade checks
======================================

The views of the base, respin1 and respin were built; each views folder
passed its file checks (13 files, 645 ports matching the layout in the
Liberty at each corner, the LEF and the netlist, clock-to-output falling
from SS through TT to FF, the period of each mode's constraints at each
grade). The timing models' port check passed on all three::

    PASS  views model: base: 7342 figures at SS, TT and FF within the bar, 14 listed by port
    PASS  views model: respin1: 7342 figures at SS, TT and FF within the bar, 14 listed by port
    PASS  views model: respin: 7342 figures at SS, TT and FF within the bar, 14 listed by port

The listed figures are the setup of the two reset inputs at SS, TT and FF
(clock latency, as in runs/model_check_1.rst) and the FF setup of
``m_res_tready`` (the full adder's carry-to-sum arc that the model writer
leaves out, runs/model_check_2.rst), each with nothing left beyond its cause.
From the base's summary::

    ff     setup   m_res_tready rise        -0.86   -0.00  output-arc
    ff     setup   m_res_tready fall        -1.01   +0.00  output-arc

The grade check wrote each layout's three models again under the 1.45 GHz
constraints and found them equal to the built ones, on all three layouts::

    PASS  views grade: ss: the model under the 1.45 GHz constraints equals gelada_rru_ss.lib, 4517 pin groups and tables
    PASS  views grade: tt: the model under the 1.45 GHz constraints equals gelada_rru_tt.lib, 4517 pin groups and tables
    PASS  views grade: ff: the model under the 1.45 GHz constraints equals gelada_rru_ff.lib, 4517 pin groups and tables

CI
==

After the release run, a clean clone of 65bb6ea ran ``.ci/run`` alone on the
same machine, with an empty HOME and only PATH and PYTHON_EXE in the
environment. It installed its packages and ran ``make ci``::

    PASS  model (0 s)
    PASS  placement (83 s)
    PASS  floorplan (8 s)
    PASS  layout (162 s)
    PASS  function (81 s)
    PASS  early (105 s)
    PASS  equivalence (65 s)
    PASS  scan (18 s)
    PASS  layout-checks (567 s)
    ci: 9 passed, 0 failed

It took 13.7 minutes (``real 13m44s``), exit code 0.

Logs
====

The run's log and the six sign-off logs stayed in the build folder
(build/signoff-logs/), which is not committed; the lines above are copied
from them.
