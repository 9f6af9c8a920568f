====================================================
Run release_2: release bars on release 1.1 (5c3bfc3)
====================================================

Release 1.1 is marked on commit 5c3bfc3. A clean checkout of that commit,
with build/ linked to an empty folder, ran ``make signoff
SIGNOFF_FLAGS=--release``: synthesis, the base layout, both respin revisions
from their patched RTL to their metal changes, then ``signoff run --release``
on gelada_rru, gelada_rru_respin1 and gelada_rru_respin one after another,
then the project's own checks on all three layouts. The whole run took
9,054 s on 15 cores (layout at 4 threads) and ended with exit 0. The release
bars add that nothing may stand open: signoff/pending was empty. All three
configurations gave SIGNOFF PASS, and each report.json holds
``"release": true``.

The layout flow, RTL and constraints of 5c3bfc3 are those of 86d1f85, whose
clean build signoff_7 and respin_4 judged: the commits between them add
records, a report script (scripts/respin_slack.tcl) and the regenerated
spare-cell maps, and change the README and the integration notes, but no
input of a layout. Every figure of these runs equals its row in
runs/signoff.csv to the digits that the file keeps, and the sign-off runs'
input digests of the routed layouts are:

==========  ==============================================================
Layout      SHA-256 of 6_final.def, as report.json lists it
==========  ==============================================================
base        b18f55901db2c66284b6e045c8c98e6a7d4014ad8d4bc8159abb2dbf3d0a844a
respin1     94f728dc4ef5fb2d0136bd10bb6e14469913d042d84da984f0c18d7d62c35fa2
respin      33ea9cd07468019e8aa2914412ade4daa7e8c508fa07f3b1a1d233419951552f
==========  ==============================================================

The own checks that followed passed on all three layouts: floorplan,
utilization and SLVT share (64.7%, 7.9%), clock insertion and skew (SS 334/53
ps, FF 217/38 in the base and respin1, 218/38 in respin, TT 260/43), scan
shift through all 16 chains, the four-state reset check on the RTL and the
routed netlists, and for each respin revision the layer XOR (no difference on
40 layers), the spare-cell map, the grant bench, the proofs of its spare
gates with their faults, and the three-job equivalence with its patched RTL.

Each check line of the sign-off runs is given below as printed. The
indented ``note:`` lines under some checks (81 in the three runs) are left
out here; the one that bears on a claim of the README is this, under the
``rtl`` check of each run::

    note: not a full proof: 32 of 59776 compare points rest on 20000 random cycles
          (g_pipe[0].u_pipe.u_level_1.b_prefix_below_3[2][2], ... and 29 more)

(59,742 points in the respin runs). The project's own two-step proof, ``make
equivalence``, run on the same build, proved the synthesized netlist equal
to the RTL and the routed netlist equal to the synthesized one, each job
ending EQUIVALENT with its certificate accepted by the checker (154 s).

gelada_rru
==========

::

    signoff 1.6d: gelada_rru (block, asap7); logs in /var/cache/gelada/rel_build/signoff/gelada_rru
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 114 s
    PASS  placement    4 of 4 items passed, 120 s
    PASS  size         2 of 2 items passed, 125 s
    PASS  structure    7 of 7 items passed, 144 s
    PASS  grid         7 of 7 items passed, 167 s
    PASS  bench        15 of 15 items passed, 193 s
    PASS  coverage     3 of 3 items passed, 197 s
    PASS  macros       15 of 15 items passed, 224 s
    PASS  crossings    6 of 6 items passed, 375 s
    PASS  equiv        6 of 6 items passed, 522 s
    PASS  parasitics   3 of 3 items passed, 551 s
    PASS  electrical   13 of 13 items passed, 551 s
    PASS  corners      11 of 11 items passed, 586 s
    PASS  slack        36 of 36 items passed, 589 s
    PASS  lvs          7 of 7 items passed, 831 s
    PASS  rtl          7 of 7 items passed, 1023 s
    PASS  routing      5 of 5 items passed, 1261 s
    PASS  mutants      2 of 2 items passed, 1409 s
    PASS  gatesim      22 of 22 items passed, 1429 s
    PASS  exceptions   3 of 3 items passed, 1734 s
    PASS  constrained  19 of 19 items passed, 1737 s
    PASS  clocks       16 of 16 items passed, 1737 s
    PASS  sdc          23 of 23 items passed, 1740 s
    PASS  power        4 of 4 items passed, 1756 s
    PASS  drc          3 of 3 items passed, 1801 s
    PASS  ir           2 of 2 items passed, 2034 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_traffic_start_ns=3081 bench_requests_per_kcycle=974
        bench_traffic_end_ns=5419 bench_direct_hit_cycles=28
        bench_four_pass_cycles=103 synth_cells=55943 die_area_um2=63389
        core_area_um2=61733 cell_area_um2=11686 wire_length_um=8.2834e+05
        power_mw=225.13 period_ns=0.74 setup_slack_ns=0.017752
        hold_slack_ns=0.003456 timed_endpoints=84244 exceptions=10
        excepted_endpoints=896 max_delays_ns=0.74
    SIGNOFF PASS gelada_rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Worst setup at SS and hold at FF in the run's slack check::

    setup/func/SS: 0.017752 ns
        g_pipe[0].u_pipe.u_level_8.b_stride_bits[1]$_DFF_P_/QN to g_pipe[0].u_pipe.u_target.u_mem.u_macro/addr_in[7]
    hold/func/FF:  0.003456 ns
        s_req_tdata[67] to u_ingress.in_word[67]$_DFF_P_/D

gelada_rru_respin1
==================

::

    signoff 1.6d: gelada_rru_respin1 (block, asap7); logs in /var/cache/gelada/rel_build/signoff/gelada_rru_respin1
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 136 s
    PASS  size         2 of 2 items passed, 136 s
    PASS  design       14 of 14 items passed, 174 s
    PASS  structure    7 of 7 items passed, 184 s
    PASS  grid         7 of 7 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 278 s
    PASS  bench        16 of 16 items passed, 297 s
    PASS  macros       15 of 15 items passed, 314 s
    PASS  crossings    6 of 6 items passed, 554 s
    PASS  parasitics   3 of 3 items passed, 612 s
    PASS  electrical   13 of 13 items passed, 612 s
    PASS  mutants      2 of 2 items passed, 638 s
    PASS  slack        36 of 36 items passed, 654 s
    PASS  corners      11 of 11 items passed, 656 s
    PASS  equiv        6 of 6 items passed, 675 s
    PASS  frozen       11 of 11 items passed, 854 s
    PASS  lvs          7 of 7 items passed, 1126 s
    PASS  rtl          7 of 7 items passed, 1336 s
    PASS  routing      5 of 5 items passed, 1600 s
    PASS  gatesim      24 of 24 items passed, 1645 s
    PASS  exceptions   3 of 3 items passed, 1773 s
    PASS  constrained  19 of 19 items passed, 1775 s
    PASS  clocks       16 of 16 items passed, 1776 s
    PASS  sdc          23 of 23 items passed, 1778 s
    PASS  power        4 of 4 items passed, 1912 s
    PASS  drc          3 of 3 items passed, 2026 s
    PASS  ir           2 of 2 items passed, 2207 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_traffic_start_ns=3081 bench_requests_per_kcycle=974
        bench_traffic_end_ns=5419 bench_direct_hit_cycles=28
        bench_four_pass_cycles=103 bench_longest_accept_gap=7
        synth_cells=55679 die_area_um2=63389 core_area_um2=61733
        cell_area_um2=11686 wire_length_um=8.2864e+05 power_mw=225.15
        period_ns=0.74 setup_slack_ns=0.017752 hold_slack_ns=0.003289
        timed_endpoints=84264 exceptions=10 excepted_endpoints=896
        max_delays_ns=0.74
    SIGNOFF PASS gelada_rru_respin1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst setup at SS and hold at FF in the run's slack check::

    setup/func/SS: 0.017752 ns
        g_pipe[0].u_pipe.u_level_8.b_stride_bits[1]$_DFF_P_/QN to g_pipe[0].u_pipe.u_target.u_mem.u_macro/addr_in[7]
    hold/func/FF:  0.003289 ns
        s_req_tdata[67] to u_ingress.in_word[67]$_DFF_P_/D

gelada_rru_respin
=================

::

    signoff 1.6d: gelada_rru_respin (block, asap7); logs in /var/cache/gelada/rel_build/signoff/gelada_rru_respin
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 113 s
    PASS  placement    4 of 4 items passed, 114 s
    PASS  design       14 of 14 items passed, 155 s
    PASS  structure    7 of 7 items passed, 157 s
    PASS  grid         7 of 7 items passed, 173 s
    PASS  coverage     3 of 3 items passed, 262 s
    PASS  bench        16 of 16 items passed, 284 s
    PASS  macros       15 of 15 items passed, 296 s
    PASS  crossings    6 of 6 items passed, 445 s
    PASS  electrical   13 of 13 items passed, 570 s
    PASS  parasitics   3 of 3 items passed, 570 s
    PASS  mutants      2 of 2 items passed, 610 s
    PASS  corners      11 of 11 items passed, 614 s
    PASS  slack        36 of 36 items passed, 626 s
    PASS  equiv        6 of 6 items passed, 700 s
    PASS  frozen       11 of 11 items passed, 825 s
    PASS  lvs          7 of 7 items passed, 1097 s
    PASS  rtl          7 of 7 items passed, 1322 s
    PASS  routing      5 of 5 items passed, 1496 s
    PASS  gatesim      24 of 24 items passed, 1638 s
    PASS  exceptions   3 of 3 items passed, 1696 s
    PASS  constrained  19 of 19 items passed, 1698 s
    PASS  clocks       16 of 16 items passed, 1698 s
    PASS  sdc          23 of 23 items passed, 1701 s
    PASS  power        4 of 4 items passed, 1796 s
    PASS  drc          3 of 3 items passed, 1999 s
    PASS  ir           2 of 2 items passed, 2062 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_traffic_start_ns=3081 bench_requests_per_kcycle=974
        bench_traffic_end_ns=5419 bench_direct_hit_cycles=28
        bench_four_pass_cycles=103 bench_longest_accept_gap=7
        synth_cells=55637 die_area_um2=63389 core_area_um2=61733
        cell_area_um2=11686 wire_length_um=8.2868e+05 power_mw=225.15
        period_ns=0.74 setup_slack_ns=0.017752 hold_slack_ns=0.003446
        timed_endpoints=84268 exceptions=10 excepted_endpoints=896
        max_delays_ns=0.74
    SIGNOFF PASS gelada_rru_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Worst setup at SS and hold at FF in the run's slack check::

    setup/func/SS: 0.017752 ns
        g_pipe[0].u_pipe.u_level_8.b_stride_bits[1]$_DFF_P_/QN to g_pipe[0].u_pipe.u_target.u_mem.u_macro/addr_in[7]
    hold/func/FF:  0.003446 ns
        s_req_tdata[67] to u_ingress.in_word[67]$_DFF_P_/D

An earlier attempt
==================

At commit 2647d65, on the build of the clean ``make signoff --record`` of
86d1f85, the three ``signoff run --release`` were started side by side, each
with -j 5. The kernel's out-of-memory killer ended the base's and respin1's
runs after 431 s and 497 s (exit 137); each sign-off run holds about 8 GB in
its main process. The base's run was started again beside the respin's, and
both were cut off with the machine before a verdict. No verdict of that
attempt stands. Since then the release runs go one after another, as above.
