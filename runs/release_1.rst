=====================================================
Run release_1: release bars on release 1.0 (8043810)
=====================================================

Release 1.0 was marked on commit 8043810. On that commit, ``signoff run
--release`` ran once for each configuration, on the layouts of the clean build
of df3b642 (the build that signoff_5 judged), with both runs side by side.
The release bars add that nothing may stand open: signoff/pending was empty.
Both gave SIGNOFF PASS. The output of each run was kept as a log outside the
repository, and its lines are given below as printed. The run folders were
emptied by later runs, so their report.json files were not kept.

gelada_rru
==========

::

    signoff 1.6d: gelada_rru (block, asap7); logs in /var/cache/gelada/final_build/signoff_release_base
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 88 s
    PASS  placement    4 of 4 items passed, 95 s
    PASS  structure    7 of 7 items passed, 104 s
    PASS  design       14 of 14 items passed, 116 s
    PASS  grid         7 of 7 items passed, 152 s
    PASS  crossings    6 of 6 items passed, 325 s
    PASS  lvs          7 of 7 items passed, 659 s
    PASS  coverage     3 of 3 items passed, 694 s
    PASS  macros       15 of 15 items passed, 792 s
    PASS  rtl          7 of 7 items passed, 1134 s
    PASS  equiv        6 of 6 items passed, 1140 s
    PASS  bench        15 of 15 items passed, 1240 s
    PASS  routing      5 of 5 items passed, 1338 s
    PASS  power        4 of 4 items passed, 1718 s
    PASS  parasitics   3 of 3 items passed, 1728 s
    PASS  electrical   13 of 13 items passed, 1728 s
    PASS  corners      11 of 11 items passed, 1738 s
    PASS  slack        36 of 36 items passed, 1740 s
    PASS  gatesim      22 of 22 items passed, 2140 s
    PASS  ir           2 of 2 items passed, 2180 s
    PASS  exceptions   3 of 3 items passed, 2829 s
    PASS  constrained  19 of 19 items passed, 2832 s
    PASS  clocks       16 of 16 items passed, 2832 s
    PASS  sdc          23 of 23 items passed, 2834 s
    PASS  mutants      2 of 2 items passed, 2975 s
    PASS  drc          3 of 3 items passed, 3033 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_traffic_start_ns=3081 bench_requests_per_kcycle=974 bench_traffic_end_ns=5419 bench_direct_hit_cycles=28 bench_four_pass_cycles=103 synth_cells=55943 die_area_um2=63389 core_area_um2=61733 cell_area_um2=12095 wire_length_um=8.2123e+05 power_mw=228.24 period_ns=0.74 setup_slack_ns=0.013623 hold_slack_ns=0.006337 timed_endpoints=84518 exceptions=10 excepted_endpoints=896 max_delays_ns=0.74
    SIGNOFF PASS gelada_rru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

gelada_rru_respin
=================

The lines of the respin's run that differ in kind from the base's are given:
its frozen check and goals, and the verdict.

::

    signoff 1.6d: gelada_rru_respin (block, asap7); logs in /var/cache/gelada/final_build/signoff_release_respin
    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        36 of 36 items passed, 569 s
    PASS  frozen       11 of 11 items passed, 628 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    figures: bench_traffic_start_ns=3081 bench_requests_per_kcycle=974 bench_traffic_end_ns=5419 bench_direct_hit_cycles=28 bench_four_pass_cycles=103 bench_longest_accept_gap=7 synth_cells=55637 die_area_um2=63389 core_area_um2=61733 cell_area_um2=12095 wire_length_um=8.2154e+05 power_mw=228.26 period_ns=0.74 setup_slack_ns=0.014121 hold_slack_ns=0.006335 timed_endpoints=84542 exceptions=10 excepted_endpoints=896 max_delays_ns=0.74
    SIGNOFF PASS gelada_rru_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults
