=========================================================
Run signoff_4: whole sign-off after the routed-layout ECO
=========================================================

The layout of commit 986837d was rebuilt from the floorplan with the repair
on the routed database as its last stage, at a setup margin of 40 ps (a first
try at 20 ps gave the same result). The repair inserted 4,177 hold buffers,
resized 1,166 cells and routed 10,378 nets again with no router violation.
The whole sign-off command then ran with ``--record``.

Twenty-seven checks passed, among them bench, coverage, mutants, gatesim,
equiv, rtl, crossings, routing, drc, lvs, power, ir, clocks, electrical and
goals. The main figures are listed below.

===============================  ===========================
Figure                           Value
===============================  ===========================
Setup slack, func SS             -1.0 ps (1 endpoint)
Hold slack, func FF              +11.0 ps
Clock latency, SS                303 ps
Clock skew                       35.5 ps
Clock slew at TT                 47.9 ps
Port skew, clk                   12.4 ps
IR drop VDD / VSS                2.84% / 2.65%
Power on the workload (TT)       228.5 mW
Utilization                      66.7%
Placed cells                     82,852
===============================  ===========================

The slack check failed on one endpoint:

::

    FAIL  slack        35 of 36 items passed, 480 s
            fail setup/func/SS: -0.001006 ns (at least 0), g_pipe[1].u_pipe.u_level_4.u_mem.u_macro/rd_out[6]
                 to g_pipe[1].u_pipe.u_level_4.b_node_match$_DFF_P_/D; 1 of 41983 endpoints miss

The path that fails is the read cycle of trie level 4 in pipe 1:

::

    g_pipe[1].u_pipe.u_level_4.u_mem.u_macro/clk        0.325 ns  (memory clock branch)
    g_pipe[1].u_pipe.u_level_4.u_mem.u_macro/rd_out[6]  0.565 ns  (240 ps read with the 10% derate)
    ... AND2, OR2 (fanout 14), AO21, OA211, OA211, OR5, NOR2, AND4, AND3
    g_pipe[1].u_pipe.u_level_4.b_node_match$_DFF_P_/D   1.003 ns
    capture clock at 1.028 ns (0.288 ns after the edge), required 1.0015 ns
    slack -0.0010 ns

Diagnosis. The macro's clock arrives 37 ps after the capture flop's, because
memory clock pins hang on their own heads of the register tree with balancing
delay cells, while the capture flop sits behind a cloned clock gate on the
north rib. The skip compare after the macro then has 437 ps, and it takes
438 ps. The repair on the routed database times with the flow's own
extraction, in which this path is not critical, so neither margin touched
it.

Not done. An ECO against the sign-off parasitics (``make eco
ECO_SPEF_DIR=...`` with the sign-off run's SS and FF extraction as slow.spef
and fast.spef), or one delay cell less on this macro's clock head, would
close it; neither was run. The miss is listed in signoff/pending.
