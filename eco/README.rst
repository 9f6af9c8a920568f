======================================
Gelada-RRU Respin: Spare Gate Changes
======================================

The respin adds two functions to the base layout with spare cells alone. Both pipes take the
same gates. This note gives the base nets that the gates connect to, the gates by kind, the steps
of the metal change and the files that check it. The rules themselves are in
doc/specification.rst, sections "Ordering rules" and "Spare cells and respin", of each patched
tree.

1. Connections
==============

Each gate module has one port for every base net or pin that it uses. The names below are those
of the flat base netlist, with the prefix ``g_pipe[p].u_pipe.`` left out, and ``p`` is the pipe
(0 or 1) that the port name carries. Every flop is a DFFHQN or SDFH cell with a QN pin only, so a
register's QN pin carries its complement.

The ports of ``grant_limit`` (eco/grant_limit.v) connect as follows.

=========================  ================================  =====================================
Port                       Base net or pin                   Use
=========================  ================================  =====================================
``pipeP_head_pop``         net ``u_merge.head_pop``          queue grant in this cycle, counted
``pipeP_head_valid_qn``    QN of ``u_queue.head_valid``      queue empty
``pipeP_full_qn``          QN of ``u_queue.full``            room in the queue
``pipeP_head_first``       net ``u_merge.head_first``        new driver of the net
=========================  ================================  =====================================

The ports of ``blackhole`` (eco/blackhole.v) connect as follows.

=========================  ===========================================  =============================
Port                       Base net or pin                              Use
=========================  ===========================================  =============================
``pipeP_target_valid_qn``  QN of ``u_target.out_target_valid``          target valid, inverted
``pipeP_ttype0_qn``        QN of ``u_target.out_ttype[0]``              target type bit 0, inverted
``pipeP_ttype1_qn``        QN of ``u_target.out_ttype[1]``              target type bit 1, inverted
``pipeP_ttype2_qn``        QN of ``u_target.out_ttype[2]``              target type bit 2, inverted
``pipeP_status2``          D of ``u_pass_end.end_status[2]``            status bit 2, new driver
=========================  ===========================================  =============================

The base RTL keeps these nets for the purpose. ``head_first`` (the queue head's claim on the
slot) is a wire under ``keep`` and ``dont_touch`` in rru_merge.sv, and its only reader is the
take logic. ``head_pop`` is a kept output of the merge. ``end_status[2]`` is constant 0 in the
base, and stays as a register because synthesis keeps every register.

2. Changes
==========

2.1 Grant limit
---------------

After eight queue grants in a row, the next slot goes to a new request if one is offered and the
queue has room. A slot that goes to a new request or a write token, or stays idle, ends the run.
Four flops form a twisted ring that counts the run, and a fifth holds the limit from the eighth
grant on. Every flop takes ``head_pop`` AND its input, so a slot without a grant clears all five
and they need no reset: a core reset empties the queue, and ``head_pop`` is low from then on. The
new ``head_first`` is ``head_valid AND NOT (limit AND room)``, so take, ``head_pop``, the slot
multiplexers and admission follow it through the base logic.

2.2 Blackhole
-------------

A valid target of type 5 sets status bit 2 at the pass end. Status 4 is ``REASON_BLACKHOLE``, and
retirement sends every nonzero status to the exception port, with bit 2 of the status as bit 50
of ``m_exc_tdata``. That path exists in the base, since the result register file returns bit 63
of its entries unchanged.

3. Cells
========

The cells of each change are counted below by kind. A spare group holds one TIELOx1, two INVx2,
one BUFx4, two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1 and two SDFHx1, all of
the LVT flavour (the cells named _L).

=========  ======================  ================  ====================  ===============
Kind       Grant limit, one pipe   Grant limit, all  Blackhole, one pipe   Blackhole, all
=========  ======================  ================  ====================  ===============
SDFHx1     5                       10
NAND2x1    4                       8                 1                     2
INVx2      1                       2                 2                     4
NOR2x1     1                       2                 2                     4
OAI22x1    1                       2
AOI22x1    1                       2
Total      13                      26                5                     10
=========  ======================  ================  ====================  ===============

The grant limit takes three spare groups beside each merge, for the flops, and the blackhole
takes one group beside each pass end.

4. Metal change steps
=====================

The steps below hold for each pipe. Cell and net names inside the gate modules are free.

1. Take the loads of ``head_first`` off its old driver, an inverter on the QN pin of
   ``u_queue.head_valid``, and drive them from the AOI22 of the grant limit. The old driver stays
   in place without loads.
2. Connect the D and QN pins of five spare SDFHx1 cells as eco/grant_limit.v shows. Their CLK,
   SE and SI pins stay on the spare's clock leaf and scan chain, which the module leaves out.
3. ``head_pop`` gains six loads (four NAND2 inputs and two OAI22 inputs). The base keeps 100 ps
   of setup slack through ``head_first`` for the change (runs/merge_slack_1.rst).
4. Move the D pin of ``u_pass_end.end_status[2]`` from its tie-low net to the output of the
   blackhole's last inverter. The tie cell stays in place.

flow/respin_eco.tcl realizes every gate on the nearest free spare of its kind to the hooks of its
pipe, the mean place of the base cells that its ports hook to (the driver of each hook net and each
hooked register). The gates that take over a base net and the flops that feed them come first, in
both pipes: for the grant limit, each pipe's AOI22 on ``head_first`` and its limit flop. The other
gates follow in the order of the gate module. Pipe 0 is realized first, so it takes a spare that is
the nearest for both pipes. On the release 1.1 base this is the one AOI22 of group 23, and pipe 1's
AOI22 goes to group 65 (runs/respin_trial_2.rst). The blackhole takes over no net, so its gates keep
the order of eco/blackhole.v.

5. Files and targets
====================

The files of the respin are listed below.

==========================  ==================================================================
File                        Content
==========================  ==================================================================
grant_limit.patch           change 1 on rtl/, tb/, model/, tests/cases/ and doc/
blackhole.patch             change 2, applied after the first
grant_limit.v, blackhole.v  the gates of each change, for both pipes
grant_limit_proof.sv        base merges with the gates beside the patched merges
blackhole_proof.sv          base pass ends with the gates beside the patched pass ends
prove.sh                    the proof of one change with Yosys, and the cell kinds and count
eco.mk                      the make targets below
==========================  ==================================================================

The patches change generated cases together with their generator, model/make_cases.py, which
wrote them. The make targets are listed below. ``RESPIN_VARIANT`` is ``respin1`` for the grant
limit alone or ``respin`` (the default) for both changes, and ``RESPIN_DIR`` names the output
folder (default ``build/respin/$(RESPIN_VARIANT)``).

======================  ======================================================================
Target                  Action
======================  ======================================================================
respin-tree             copies the sources to ``$(RESPIN_DIR)/tree`` and applies the patches
respin-model            runs the patched model's unit tests in the tree
respin-bench            runs every bench test of the variant in the tree
respin-prove            proves each change's gates equal to the patched RTL
respin-prove-fault      passes only if the proof fails on a wrong gate in each module
respin-design           writes ``$(RESPIN_DIR)/design.json``, the base's with every source in
                        the tree and the sign-off run list (twelve runs at most)
respin                  all of the above
======================  ======================================================================

6. Verification
===============

The proof reads the base unit and the patched unit of the tree, renames the base one, drives its
hook nets from the gate module as the metal change does, and proves with Yosys that every output,
every register and the clock gate enable of the base side equal those of the patched side in
every cycle. The spare cells take their function from the kit's Liberty with scan held off. For
the grant limit, the proof starts from cleared counters, and a second step shows that one cycle
with the queue empty clears both sides from any state.

The sign-off runs the patched top-level bench alone, from the ports, with the base's eleven runs
and one run ``respin``, which runs the grant loop, the boundary cases and (with both changes) the
blackhole case one after another. At the ports it checks results and order against the reference
model, and in the grant loop the gap between every two acceptances at ``s_req`` against the
throughput model's acceptance cycles (tests/cases/grant_limit/accepts.hex). ``make
respin-bench`` runs each test under ``gelada_rru_grant_tb`` as well, which checks each merge's
choice against the rule in every cycle, counts the boundary cases and follows the queue fill. The
tests of the respin are the following.

==================  ==========================================================================
Test                Checks
==================  ==========================================================================
grant_limit         four-pass requests only: order, results, and the queue peak and grants
                    after eight of each pipe against the throughput model's prediction in
                    tests/cases/grant_limit/grants.hex
grant_boundary      runs of seven, eight and nine or more grants, write tokens inside runs, no
                    request waiting at the limit, a core reset during a run of eight or more,
                    and the queue full at the limit in each pipe
blackhole           type 5 on each of passes 1 to 4 as reason 4, and types 4, 6 and 7 on each
                    pass as results
workload_mix13/14   the base workloads, which now fail below 880 requests per kcycle
==================  ==========================================================================

The queue is full at the limit only when a write token, an admitted request and a second token
park a pass each while a loop fills. grant_boundary reaches this in each pipe with two table
writes eleven core cycles apart, the first in the slot after an admitted request. APB issues
commands that close together only with pclk at half the core clock's period, far above its
100 MHz of operation, because an access ends only once its handshake is back to zero. The test
runs pclk at that period for these loops alone. Since the crossing sets the first token's cycle,
each pipe gets eight loops with the first command one cycle later in each, and the queue is full
at the limit in the fifth and sixth. A change of more than about three cycles
in the loop's latency moves the hit out of the sweep, and ``make respin-bench`` then fails with
"the queue was never full at the limit". At 100 MHz, commands are at least 27 core cycles apart,
and the throughput model finds no slot held for want of room with one token or with two tokens
12 to 39 cycles apart. That the state cannot arise in operation is not proven for all traffic.

The sign-off's bench run has no watch on the merges, so only ``make respin-bench`` requires the
full queue. With the room term taken out of ``head_first`` in a copy of the patched RTL, the test
fails in both pipes, where the bench without the full-queue loops passed.
