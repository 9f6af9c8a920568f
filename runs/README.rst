====
Runs
====

Every run of the full-size design that decided something is listed in the
table below, with a record of its own. Slacks are at SS for setup and at FF
for hold, in ps. Figures before detailed routing come from the flow's own
reports with placement or global-route parasitics, and those of a sign-off run
from the sign-off command's extraction.

=============  =========  ===============  ==========  ======  =======  ==========  =====  ==================
Run            Commit     Stage reached    WNS         TNS     Hold     Overflow    DRC    Area
=============  =========  ===============  ==========  ======  =======  ==========  =====  ==================
synth_1        fea814e    synthesis        +8.6 [1]    0       n/a      n/a         n/a    36,070 um2 [2]
place_1        e4e6b1f    placement        -22.2       -70     n/a      n/a         n/a    63.3% util.
route_1        6917027    GDS              +35.1       0       +9.2     0           0      66% util.
signoff_1      6917027    sign-off         +11.0       0       +7.7     0           0      12,569 um2 cells
signoff_2      ce9932d    sign-off         +27.6       0       +6.4     0           0      12,663 um2 cells
signoff_3      eb80d6a    sign-off         -1.0        -1.0    +6.7     0           0      12,694 um2 cells
signoff_4      986837d    sign-off         -1.0        -1.0    +11.0    0           0      12,926 um2 cells
signoff_5      df3b642    sign-off         +13.6       0       +6.3     0           0      12,095 um2 cells
respin_1       df3b642    sign-off         +14.1       0       +6.3     0           0      12,095 um2 cells
signoff_6      130794a    sign-off         +13.6       0       +6.3     0           0      12,095 um2 cells
respin_2       130794a    sign-off         +14.1       0       +6.3     0           0      12,095 um2 cells
e1             c248cdd+   GDS [3]          +18.0       0       +8.6     0           0      4,954 hold buffers
e2             c248cdd+   GDS [3]          +8.1        0       +4.3     0           0      2,981 hold buffers
e3             c248cdd+   GDS [3]          +10.3       0       +4.3     0           0      1,740 hold buffers
e4             c248cdd+   GDS [3]          +14.6       0       +4.5     0           0      2,595 hold buffers
e6             c248cdd+   GDS [3]          +16.7       0       +5.5     0           0      1,934 hold buffers
e7             c248cdd+   GDS [3]          +9.0        0       +4.1     0           0      1,776 hold buffers
e8             c248cdd+   GDS [3]          +8.2        0       +4.3     0           0      2,675 hold buffers
e9             c248cdd+   GDS [3]          +14.8       0       +4.5     0           0      2,796 hold buffers
e10            c248cdd+   GDS [3]          +10.6       0       +5.1     0           0      2,155 hold buffers
signoff_7      86d1f85    sign-off         +17.8       0       +3.5     0           0      11,686 um2 cells
respin_4       86d1f85    sign-off [4]     +17.8       0       +3.3     0           0      11,686 um2 cells
respin_4       86d1f85    sign-off [4]     +17.8       0       +3.4     0           0      11,686 um2 cells
release_2      5c3bfc3    release [5]      +17.8       0       +3.5     0           0      11,686 um2 cells
release_2      5c3bfc3    release [5]      +17.8       0       +3.3     0           0      11,686 um2 cells
release_2      5c3bfc3    release [5]      +17.8       0       +3.4     0           0      11,686 um2 cells
input_hold_1   6442d58    sign-off [6]     +27.7       0       +3.3     0           0      2,180 hold buffers
signoff_8      57da37d    release [7]      +27.7       0       +3.3     0           0      11,697 um2 cells
respin_5       57da37d    release [4] [7]  +27.7       0       +3.3     0           0      11,697 um2 cells
respin_5       57da37d    release [4] [7]  +27.7       0       +3.3     0           0      11,697 um2 cells
so1450_r12     57da37d    sign-off [8]     -23.3       -184    +3.3     0           0      689 ps
g1             abf268e    sign-off [9]     +6.5        0       +3.9     0           0      2,190 hold buffers
g2             2f8bba0    sign-off [9]     +6.4        0       +4.1     0           0      2,265 hold buffers
g3             e5c9d0d    sign-off [9]     +16.1       0       +2.9     0           0      2,363 hold buffers
g4             389a60f    sign-off [9]     +10.0       0       +4.0     0           0      2,998 hold buffers
signoff_9      389a60f    sign-off [10]    +61.0       0       +4.0     0           0      11,859 um2 cells
signoff_9      389a60f    sign-off [10]    +10.0       0       +4.0     0           0      689 ps
respin_6       389a60f    sign-off [10]    +60.3       0       +4.0     0           0      respin1, 740 ps
respin_6       389a60f    sign-off [10]    +9.3        0       +4.0     0           0      respin1, 689 ps
respin_6       389a60f    sign-off [10]    +60.3       0       +4.1     0           0      respin, 740 ps
respin_6       389a60f    sign-off [10]    +9.3        0       +4.1     0           0      respin, 689 ps
release_5      65bb6ea    release [11]     +61.0       0       +4.0     0           0      11,859 um2 cells
release_5      65bb6ea    release [11]     +10.0       0       +4.0     0           0      689 ps
release_5      65bb6ea    release [11]     +60.3       0       +4.0     0           0      respin1, 740 ps
release_5      65bb6ea    release [11]     +9.3        0       +4.0     0           0      respin1, 689 ps
release_5      65bb6ea    release [11]     +60.3       0       +4.1     0           0      respin, 740 ps
release_5      65bb6ea    release [11]     +9.3        0       +4.1     0           0      respin, 689 ps
h1             b0985ae    GDS [12]         +10.6       0       +5.3     0           0      2,034 hold buffers
h2             b0985ae+   GDS [12]         +16.2       0       +4.2     0           0      1,449 hold buffers
h3             b0985ae+   GDS [12]         +8.3        0       +4.6     0           0      1,625 hold buffers
h4             55ecc25    GDS [12]         +8.1        0       +5.0     0           0      1,870 hold buffers
h5             55ecc25+   GDS [12]         +10.4       0       +4.2     0           0      2,319 hold buffers
release_6      9ba2853    record [13]      +70.1       0       +4.9     0           0      11,671 um2 cells
release_6      9ba2853    record [13]      +19.1       0       +4.9     0           0      689 ps
release_6      9ba2853    record [13]      +69.3       0       +4.9     0           0      respin1, 740 ps
release_6      9ba2853    record [13]      +18.3       0       +4.9     0           0      respin1, 689 ps
release_6      9ba2853    record [13]      +69.0       0       +4.9     0           0      respin, 740 ps
release_6      9ba2853    record [13]      +18.0       0       +4.9     0           0      respin, 689 ps
release_6      45f20ad    release [14]     +70.1       0       +4.9     0           0      11,671 um2 cells
release_6      45f20ad    release [14]     +19.1       0       +4.9     0           0      689 ps
release_6      45f20ad    release [14]     +69.3       0       +4.9     0           0      respin1, 740 ps
release_6      45f20ad    release [14]     +18.3       0       +4.9     0           0      respin1, 689 ps
release_6      45f20ad    release [14]     +69.0       0       +4.9     0           0      respin, 740 ps
release_6      45f20ad    release [14]     +18.0       0       +4.9     0           0      respin, 689 ps
t1             cb9cf83+   sign-off [15]    +57.1       0       +3.1     n/a         n/a    740 ps
t1             cb9cf83+   sign-off [15]    +6.1        0       +3.1     n/a         n/a    689 ps
scan_enable_1  cb9cf83+   sign-off [15]    +70.1       0       +4.9     n/a         n/a    11,671 um2 cells
scan_enable_1  cb9cf83+   sign-off [15]    +19.1       0       +4.9     n/a         n/a    689 ps
crossing_1     b887ee6    sign-off [16]    -3939.4     -11906  +8.8     n/a         n/a    psel bound, 689 ps
crossing_1     f4fefd5    sign-off [16]    +67.2       0       +3.9     0           0      sdc, exceptions fail
crossing_1     47c63b8    sign-off [16]    +60.6       0       -1.0     0           0      hold at FF, 740 ps
signoff_10     5216542    record [17]      +61.0       0       +4.3     0           0      11,684 um2 cells
signoff_10     5216542    record [17]      +10.0       0       +4.3     0           0      689 ps
signoff_10     5216542    record [17]      +60.9       0       +4.3     0           0      respin1, 740 ps
signoff_10     5216542    record [17]      +9.9        0       +4.3     0           0      respin1, 689 ps
signoff_10     5216542    record [17]      +60.0       0       +4.3     0           0      respin, 740 ps
signoff_10     5216542    record [17]      +9.0        0       +4.3     0           0      respin, 689 ps
release_7      072bb8f    release [18]     +61.0       0       +4.3     0           0      11,684 um2 cells
release_7      072bb8f    release [18]     +10.0       0       +4.3     0           0      689 ps
release_7      072bb8f    release [18]     +60.9       0       +4.3     0           0      respin1, 740 ps
release_7      072bb8f    release [18]     +9.9        0       +4.3     0           0      respin1, 689 ps
release_7      072bb8f    release [18]     +60.0       0       +4.3     0           0      respin, 740 ps
release_7      072bb8f    release [18]     +9.0        0       +4.3     0           0      respin, 689 ps
crossing_2     8a4513a    sign-off [19]    +67.0       0       +4.3     n/a         n/a    740 ps
crossing_2     8a4513a    sign-off [19]    +16.0       0       +4.3     n/a         n/a    689 ps
crossing_2     8a4513a    sign-off [19]    -59.4       -254    +4.3     n/a         n/a    respin1, 689 ps
crossing_2     0f65acc    sign-off [19]    +70.6       0       +4.9     n/a         n/a    740 ps
crossing_2     0f65acc    sign-off [19]    +19.6       0       +4.9     n/a         n/a    689 ps
crossing_2     0f65acc    sign-off [19]    +19.1       0       +4.9     n/a         n/a    respin1, 689 ps
crossing_2     0f65acc    sign-off [19]    +19.3       0       +4.9     n/a         n/a    respin, 689 ps
release_8      e164519    release [20]     +70.6       0       +4.9     0           0      11,634 um2 cells
release_8      e164519    release [20]     +19.6       0       +4.9     0           0      689 ps
release_9      bed8838    record [21]      +70.6       0       +4.9     0           0      11,634 um2 cells
release_9      bed8838    record [21]      +19.6       0       +4.9     0           0      689 ps
release_9      49bc204    release [22]     +70.6       0       +4.9     0           0      11,634 um2 cells
release_9      49bc204    release [22]     +19.6       0       +4.9     0           0      689 ps
=============  =========  ===============  ==========  ======  =======  ==========  =====  ==================

[1] The synthesis tool's own estimate of placed timing.
[2] Cells and macros, from the synthesis area report.
[3] Trials of runs/recovery_1.rst on the base's floorplan, each with the flow
of c248cdd and the changes that the record lists. Figures from the flow's
final report. e10 is the flow of cd77054.
[4] gelada_rru_respin1 in the first row, gelada_rru_respin in the second.
[5] Sign-off with the release bars, on a clean build: gelada_rru,
gelada_rru_respin1 and gelada_rru_respin in that order.
[6] The slack and electrical groups of the sign-off command alone, on the
base rebuilt with the input hold fix before the other changes of release
1.2.
[7] Whole sign-off with the release bars and --record, on a clean build, the
runs of release 1.2 (runs/release_3.rst).
[8] The slack, power and ir groups with signoff/gelada_rru_1450.toml on the
release 1.2 layout (runs/grade_1.rst).
[9] The slack and electrical groups at 689 ps on the layouts of
runs/grade_1.rst, the last of which is the release 1.3 base. Hold buffers
from the flow's final report.
[10] Whole sign-off with --record at 740 ps and 689 ps on a clean build of
389a60f, the runs of release 1.3 (runs/release_4.rst).
[11] Whole sign-off with the release bars (``--release``) at 740 ps and
689 ps on a clean build of 65bb6ea, whose layouts are byte-identical to those
of [10], each run's record check comparing with runs/signoff.csv
(runs/release_5.rst).

[12] Layouts of runs/hold_2.rst from the release 1.3 placement, each with
the flow of the commit named and the changes that the record lists; h4 is
the release 1.4 base. Figures from the flow's final report at 689 ps.

[13] Whole sign-off with --record at 740 ps and 689 ps on the build of
9ba2853's inputs, the runs of release 1.4 (runs/release_6.rst). The base is
layout h4.
[14] Whole sign-off with the release bars on a clean clone of 45f20ad,
byte-identical layouts, each record check passing; the run's make signoff
ended with exit 2 at the timing models' port check (runs/release_6.rst).
[15] The slack, sdc, constrained, exceptions and clocks groups of the
sign-off command at 740 ps and 689 ps, with scan_en timed in the shift mode
(runs/scan_enable_1.rst). scan_enable_1 is the release 1.4 base rebuilt
byte for byte, and t1 a layout whose layout mode also timed the hold of
scan_en into pclk, which was not kept.
[16] Layouts of the APB crossing's mends (runs/crossing_1.rst): the flow's
final report of the psel synchronizer's first layout, and sign-off groups on
the two layouts that followed.
[17] Whole sign-off with --record on a clean clone of 5216542, SIGNOFF PASS
for all six configurations (runs/signoff_10.rst).
[18] Plain ``make signoff`` (``--release``) on a clean clone of 072bb8f,
layouts byte-identical to [17], SIGNOFF PASS for all six configurations
with each record check passing, and every own check and the views passing:
the release runs of release 1.5 (runs/release_7.rst).
[19] The slack group of the sign-off command on working builds of the
mended APB crossing (runs/crossing_2.rst): the first layout of its RTL, and
the layout with the head_pop drivers sized for the respin.
[20] Plain ``make signoff`` on a clean clone of e164519, layouts
byte-identical to [19]'s second: SIGNOFF FAIL for the base at both grades
on gatesim (four runs of the synthesized netlist refuse the first access
after power-up) and record (runs/release_8.rst).
[21] ``signoff run --record --only`` with the eleven checks that give
every recorded figure, for all six configurations on the working build of
bed8838, whose layouts are [20]'s byte for byte; every check passed
(runs/release_9.rst).
[22] Plain ``make signoff`` on a clean clone of 49bc204, layouts
byte-identical to [20] and [21]: SIGNOFF PASS for all six configurations
with each record check passing, and every own check and the views
passing: the release runs of release 1.6 (runs/release_9.rst).

The records are synth_1.rst, place_1.rst, route_1.rst, signoff_1.rst to
signoff_9.rst, respin_1.rst to respin_6.rst, recovery_1.rst, input_hold_1.rst,
grade_1.rst, ir_1.rst, model_check_1.rst to model_check_3.rst, hold_2.rst, scan_enable_1.rst, crossing_1.rst, signoff_10.rst, crossing_2.rst and the release records release_1.rst to release_9.rst. signoff_5 and respin_1 come
from one ``make signoff`` on a clean checkout of df3b642, and signoff_6 and
respin_2 from one of 130794a, with byte-identical layouts (the base as
gelada_rru, the respin as gelada_rru_respin). signoff_7 and respin_4 come
from one ``make signoff`` on a clean checkout of 86d1f85, the layouts of
release 1.1, with respin1 signed off as gelada_rru_respin1 for the first
time. release_2 comes from one ``make signoff SIGNOFF_FLAGS=--release`` on a
clean checkout of 5c3bfc3, the commit that marks release 1.1, with the same
figures. signoff_8 and respin_5 come from one ``make signoff
SIGNOFF_FLAGS="--record --release"`` on a clean checkout of 57da37d, the
commit that marks release 1.2, whose sign-off runs are also its release runs
(release_3.rst). runs/signoff.csv holds the main figures of each configuration, which the
sign-off command's record check compares with each later run.

The closure of the base, by cause, and the proof of the respins are recorded
in the records below.

========================  ===================================================
Record                    Subject
========================  ===================================================
hold_1.rst                hold buffers by class, before and after
correlation_1.rst         the flow's timing against sign-off's on one path
memory_clock_1.rst        every memory's clock against its capture registers
merge_slack_1.rst         setup slack kept for the respin at the merges
respin_trial_1.rst        both respin changes tried on routed bases
respin_trial_2.rst        the head_first gates of the respin realized first,
                          on the release 1.1 base
respin_trial_3.rst        the head_first gates placed by their own hooks,
                          on the release 1.2 base (not in release 1.2)
equivalence_respin_1.rst  the routed respins proved equal to their RTL
recovery_1.rst            power and area of the base by cause, release 1.0
                          against 1.1, with the trials e1 to e10
release_1.rst             the release runs of release 1.0
release_2.rst             the release runs of release 1.1
release_3.rst             the release runs of release 1.2
model_check_1.rst         the timing models of release 1.1 against the
                          routed layouts, port by port
input_hold_1.rst          hold at the inputs with and without the port
                          drivers, release 1.1 against the rebuilt base
grade_1.rst               timing closure at 689 ps, paths by class and
                          memories, the layouts g1 to g4
ir_1.rst                  IR drop at 689 ps and the register files' M7 pair
release_4.rst             the clean sign-off of release 1.3 at both grades
model_check_2.rst         the FF model's setup of m_res_tready traced to an
                          arc that the model writer leaves out
release_5.rst             the release runs of release 1.3, with the views
                          of all three layouts
hold_2.rst                hold buffers and clock power of release 1.3 by
                          cause, with the layouts h1 to h5
release_6.rst             the recording and release runs of the release 1.4
                          layout, with 1.3 beside it
model_check_3.rst         the models' setup of m_exc_tready traced to the
                          slew at which the model writer holds other inputs
scan_enable_1.rst         scan_en timed in the shift mode into both clocks,
                          and the input hold check extended to it
crossing_1.rst            the trie position and the APB crossing against a
                          core reset, the three mends and their runs
signoff_10.rst            the record build of the mended RTL with scan_en
                          timed, six configurations
release_7.rst             the release runs of release 1.5, the layouts of
                          signoff_10
crossing_2.rst            the APB crossing mended for two core resets and
                          for a core reset inside an APB reset
release_8.rst             the release run of the mended crossing, which
                          failed on gatesim and record
release_9.rst             the two bench faults behind release_8's gatesim
                          failure, the recording, and the release runs of
                          release 1.6
========================  ===================================================
