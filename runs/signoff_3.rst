====================================================
Run signoff_3: whole sign-off, one endpoint at -1 ps
====================================================

The whole sign-off command ran on the layout of commit eb80d6a, with the
denser macro grid of the register files, 26 minutes. It wrote the first row
of runs/signoff.csv (``--record``).

Twenty-seven checks passed. The IR drop fell from 3.06% to 2.84% on VDD and
is 2.65% on VSS, both still worst at the register files. One check failed:

::

    FAIL  slack        35 of 36 items passed, 502 s
            fail setup/func/SS: -0.000952 ns (at least 0), g_pipe[1].u_pipe.u_level_4.u_mem.u_macro/rd_out[6]
                 to g_pipe[1].u_pipe.u_level_4.b_node_match$_DFF_P_/D; 1 of 41983 endpoints miss

The path is the read cycle of trie level 4 in pipe 1, from the macro's read
data through the skip compare into the node-match register. The grid change
moved the placement, and the flow's own extraction had read this path with
positive slack, so no stage repaired it. Hold was +6.7 ps at FF.

Fix. Timing repair on the routed database now runs as the last scripted stage
of the layout (``make eco``, part of ``make layout``), with a setup margin of
20 ps against the flow's extraction so that paths this close to zero are
repaired too. The result is in run signoff_4.
