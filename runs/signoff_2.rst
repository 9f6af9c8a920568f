==============================================
Run signoff_2: whole sign-off, IR drop over 3%
==============================================

The whole sign-off command ran on the routed layout of commit ce9932d (the
recirculation queue at 11 entries), 27 minutes, followed by a run of bench,
power and ir alone once the power workload held pclk at 10 ns (commit
50b9c49), 19 minutes.

Twenty-six checks passed in the whole run, among them bench, coverage,
mutants (29 of 30 and 20 of 20), gatesim, equiv, rtl, crossings, routing,
drc, lvs, slack, clocks and goals. Setup slack was +27.6 ps at SS and hold
slack +6.4 ps at FF. The record check had no row yet, and power and ir
failed because the workload loaded its tables with a 2 ns pclk.

With pclk held at 10 ns, power passed at 228 mW and ir failed on VDD.

::

    FAIL  ir           1 of 2 items passed, 1138 s
            fail drop/VDD: 3.0621 % (at most 3), 21.4 mV at g_pipe[1].u_ctx_mem.u_macro (299.571, 52.968)
            note: static, with ideal supplies: VDD over its 16 pin shapes on M9

Diagnosis. The average drop was 5.3 mV. The four register-file macros were
the four worst nodes (0.6786 to 0.6811 V at a 0.7 V supply), while the cells
beside them sat at 0.683 to 0.684 V, so about 5 mV of the 21.4 mV was lost in
the macro grid alone. The register files are 8.36 um wide, half a fakeram, so
the macro grid's M5 straps at a 2.7 um pitch gave each net only three straps
into their M4 supply bars. Every other region of the die stayed under 2%.

Fix. The register files got a macro grid of their own with M5 straps at a
1.35 um pitch. The result is in run signoff_3.
