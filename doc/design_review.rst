========================
Gelada-RRU Design Review
========================

.. sectnum::
   :suffix: .

Findings
========

The plan was reviewed before design work by reviewers who had no part in it, against the
requirements. Its nine findings are the first rows of the table below, each with the fix made in
the plan. A second set of cases came later, as the design was settled, and takes the last six
rows. Each of them is fixed in the design.

.. list-table::
   :header-rows: 1
   :widths: 36 8 33 23

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Half one-pass and half three-pass requests give 0.857 requests a cycle, and two thirds
       one-pass with one third four-pass give 0.833, against 0.88. Admission took one request a
       cycle, so a cycle with both slots free lost one.
     - High
     - Eight-entry ingress queue and admission of up to two requests a cycle in arrival order. Each
       pipe has a context memory.
     - test=workload_mix13 and test=workload_mix14 (at least 880 requests per 1,000 cycles),
       model/throughput.py
   * - A next hop ending on pass 2 needed at least 76 bits in a 64-bit result memory word.
     - High
     - The result entry holds status, pass count, final table, type, encapsulation index and 40
       next-hop bits, 64 in all. The next table is not stored.
     - test=walks and test=exceptions, which compare every field of every output word with the
       model
   * - A node with skip length 20 and stride 4 needed about 1,110 ps of decode after the node
       register, against 585 ps.
     - High
     - The read cycle takes the skip-length select and the running population counts. The decode
       cycle keeps the child select, the base add and a hop of about 30 um, with macros alternating
       R0 and MX.
     - Placed timing per trie level at SS (runs/)
   * - ``rst_n`` fell just before an edge while a write token was about to write level 2. Only one
       pipe wrote, and a request was taken and dropped.
     - High
     - Both resets are synchronized on assertion and release and spread by a registered tree. The
       port handshakes are gated by the synchronized reset.
     - test=core_reset
   * - A core reset shorter than a pclk period cleared the acknowledge of an APB write, and
       ``pready`` never rose.
     - High
     - A core that leaves reset with the request high gives an error acknowledge without performing
       the access. A synchronized copy of the core reset ends accesses at once during a long reset.
     - test=short_core_reset
   * - Under the first respin change, a loop of four-pass requests filled a four-entry recirculation
       queue after four slots given away, and the rule stopped.
     - High
     - Eleven entries a pipe, for the worst burst under the rule and a write token. The plan said
       ten, and the reference model showed one more is needed with the token.
     - model/throughput.py (peak queue occupancy)
   * - Under the first respin change, admission held the waiting request while both pipes
       recirculated, so no merge saw one when its counter reached eight.
     - Medium
     - The two oldest waiting requests are offered to both merges in the base. The change alters
       only each merge's take-new condition.
     - model/throughput.py (respin rule), test=workload_mix14
   * - An encapsulation entry was rewritten while a request that had read the old target waited
       behind a stalled output. The request left with another tunnel's header.
     - Medium
     - The write records the newest admitted sequence number and is made only after retirement has
       read that request.
     - test=table_writes, with the result stream stalled and the old entry expected
   * - About 25 ps of spine spread, 25 ps of rib trees and about 55 unbalanced clock gates exceeded
       the 60 ps skew.
     - Medium
     - Length-matched feed to every rib top, clock gates at one depth, rib latencies equalized
       before timing repair, and skew shared as 20, 25 and 15 ps.
     - scripts/clock_report after clock tree synthesis, at every corner
   * - An encapsulation write waited forever under continuous traffic, because retirement never
       left a cycle free.
     - High
     - Once the recorded request has made its encapsulation read, retirement is held for one cycle
       and the write is made in it.
     - test=table_writes
   * - An APB reset during a waiting access left its acknowledge to come, and the next access took
       it.
     - High
     - The core abandons a waiting access whose request falls. After an APB reset the request stays
       low for two pclk cycles and until the acknowledge is low.
     - test=apb_reset
   * - A core reset discarded a posted encapsulation write that had already been acknowledged.
     - Medium
     - The write is acknowledged only when it has been made, so a core reset ends the access with
       ``pslverr``.
     - test=core_reset
   * - Eight levels of up to four bits could not hold every IPv4 host route, because a prefix ending
       at the last bit of level 8 had no node to hold it.
     - High
     - Level 8's child bitmap and child base hold the results of full-stride prefixes.
     - test=walks
   * - IPv4 and IPv6 routes of one table shared a root entry and mixed.
     - High
     - The pass context carries the IPv6 flag, and the root entry has one half for each family.
     - test=walks
   * - ``s_req_tready`` rose while the ingress logic was still in reset, and a request was lost.
     - High
     - Ready is gated by both the synchronizer output and the end of the reset tree.
     - test=core_reset


Review of the merge changes
===========================

Scope
-----

This section records a review of two changes to the merges made after RTL freeze. They were checked
against the ordering rules, the sections "Spare cells and respin" and "Derived sizes and margins"
of doc/specification.rst, the ordering rules of doc/interface.rst and model/throughput.py. The
changes and the files read for them are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 43 35

   * - Change
     - Files read
     - Intent
   * - Base, commit 88d13d3
     - rtl/rru_merge.sv, rtl/rru_recirc_queue.sv, rtl/rru_pipe.sv, rtl/rru_admit.sv,
       rtl/gelada_rru.sv, rtl/rru_pass_end.sv
     - The queue head's claim on the slot becomes the kept wire ``head_first``, and ``head_pop``
       is kept. Function unchanged.
   * - First respin change, the grant limit
     - eco/grant_limit.patch (RTL, model and bench), eco/grant_limit.v,
       eco/grant_limit_proof.sv, eco/prove.sh, eco/README.rst
     - After eight queue grants in a row a waiting request takes the slot if the queue has room.
       Four ring flops and a limit flop without reset count the run.

Method
------

The patched tree was laid by ``make respin-tree RESPIN_VARIANT=respin1``. The runs are listed
below. Simulations ran on two threads. The watch modules, the overflow proof and the model loops
were written for this review and are not kept in the repository. Each proof was also run on a
wrong input and failed there.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Run
     - Result
   * - Equivalence of rru_merge before and after 88d13d3, for ``PIPE`` 0 and 1 (Yosys
       equiv_simple and equiv_induct)
     - 325 equivalence points proven for each pipe. A copy with ``head_first`` also gated by
       ``offer_valid[1]`` failed.
   * - ``eco/prove.sh grant_limit`` on the patched tree
     - Passed with 25 signal pairs equal in every cycle, and both sides' counters cleared after one
       cycle with the queue empty. 26 cells. ``make respin-prove-fault`` failed as intended, and so
       did a copy with pipe 1's seventh-grant decode taken from ring bit 1.
   * - Overflow proof on the patched merge and queue of one pipe, all inputs free and the token
       gated by room as rru_cfg gates it (Yosys sat -tempinduct)
     - Proven at induction length 1. The count never exceeds 11, no pass enters a full queue
       without a pop, and ``full`` and ``head_valid`` follow the count. With the merge's room input
       tied high the proof fails at step 20.
   * - ``make respin-model``
     - 33 unit tests pass.
   * - model/throughput.py of the tree with default options (200,000 cycles after 5,000)
     - 976.5 and 976.6 requests per thousand cycles for half one-pass and half three-pass, base
       and respin, and 969.2 and 969.3 for two thirds one-pass and one third four-pass. Queue peak
       2 under the rule. Four-pass requests alone peak at 10 without a token and 11 with one
       (raised in cycle 89), and no slot is held for room with 11 entries.
   * - Model loops on the tree's Machine class
     - With ten entries the rule is held for up to three slots and with eleven for none (one token
       in cycles 0 to 499). Two tokens 40 to 158 cycles apart peak at 11 and hold no slot. A token
       every 50 to 120 cycles for 20,000 cycles peaks at 10 and never waits. Without tokens,
       four-pass requests for 20,000 cycles, five pass mixes (20 seeds of 5,000 cycles each) and
       bursts of four-pass requests after idle gaps peak at 10 or less. The reorder peak of
       four-pass requests rises from 50 to 63 under the rule.
   * - Bench tests grant_limit, grant_boundary, workload_mix13, workload_mix14, table_writes,
       core_reset and short_core_reset under gelada_rru_grant_tb
     - All pass. Queue peaks 10 and 7 in grant_limit and grant_boundary. workload_mix13 and
       workload_mix14 give 974 and 960 requests per thousand cycles.
   * - A watch beside grant_boundary printing each merge's reset, ``head_valid``, ``head_pop``,
       ring and limit during the core reset
     - See finding R3.
   * - A watch beside grant_limit, grant_boundary and both workloads counting the slot choices of
       the two merges in one cycle
     - See findings R7 and R8.

Findings
--------

Each finding is given below with its outcome. No defect was found, and no RTL was changed.

.. list-table::
   :header-rows: 1
   :widths: 6 64 30

   * - No.
     - Finding
     - Outcome
   * - R1
     - In 88d13d3, ``head_first`` equals ``head_valid`` and only ``slot_free`` reads it. The added
       ``keep`` on ``head_pop`` changes no logic.
     - No issue. Proven equal to the merge before the commit.
   * - R2
     - The gates of eco/grant_limit.v match the patched merge. Each ring flop takes a NAND2 of
       ``head_pop`` and the bit before it, so its QN pin carries their AND. The seventh grant is
       ring bit 3 high with bit 2 low, the limit flop holds while grants go on, and the AOI22 gives
       ``head_valid`` and not (limit and room).
     - No issue. Proven by eco/prove.sh.
   * - R3
     - ``head_pop`` is not low in the first cycle of a core reset, because ``head_valid``, the
       token and take still come from registers that the reset clears only at its first edge. In
       grant_boundary both merges counted one more grant there (pipe 0's ring went from 1100 to
       1000 with the limit set). From the second reset cycle on ``head_valid`` is low and the
       counters clear at the second reset edge. The pipe reset lasts at least two cycles, and
       after any reset the queue is empty for a cycle, which clears the counters while
       ``head_first`` is low whatever they hold.
     - No issue. The counters are clear before the queue can hold a pass again.
   * - R4
     - At the limit with no request offered the queue head takes the slot, the run goes on and the
       limit stays set, so the first later slot with a request and room goes to the request. This
       follows the patched rule 1 and the model. grant_boundary saw 196 slots at the limit without
       a request and 5 requests taken after nine or more grants.
     - No issue.
   * - R5
     - At the limit with the queue full the head takes the slot and the limit stays set. A slot
       goes to a request or a token only with room, so no pass enters a full queue. No test
       reached a full queue at the limit (grant_boundary counted none), as eco/README.rst stated.
     - No issue. Covered by the gate proof and the overflow proof, and since by grant_boundary
       with pclk at the core clock's period (eco/README.rst).
   * - R6
     - A write token keeps its priority, lowers ``head_pop`` in both merges and so ends both runs.
       It enters only with room in every queue. A token in a run delays the waiting request by up
       to nine slots. grant_boundary had four tokens inside runs.
     - No issue.
   * - R7
     - ``peer_take`` is pipe 0's take after the rule, so when pipe 0 takes offer 0 under the rule,
       pipe 1 is offered offer 1 with the next sequence number, and admission pops two and writes
       both contexts. Pipe 0 took by the rule while pipe 1 took offer 1 in 1, 8, 2 and 1 cycles of
       grant_limit, grant_boundary, workload_mix13 and workload_mix14, and every output word
       matched the model in request order.
     - No issue.
   * - R8
     - When only one request waits, pipe 0 takes it under the rule even if pipe 1's queue is empty.
       Pipe 1's slot then stays idle and pipe 0's queue head waits one slot more. This follows
       rule 2 of the specification. It was seen 2, 7 and 2 times in grant_limit, grant_boundary
       and workload_mix14.
     - No issue against the specification. Admission is not slowed, and the model follows the same
       rule, so its queue peaks include the case.
   * - R9
     - The depth of 11 holds under the rule. The model's peaks of 10 without a token and 11 with
       one are reproduced, and ten entries would hold the rule for up to three slots. The bench's
       peak of 10 in grant_limit matches the model's figure in tests/cases/grant_limit/grants.hex.
     - No issue. The queue cannot overflow, since the rule and the token wait for room.
   * - R10
     - A request taken under the rule enters with pass count 0 and the visited tables of the queue
       head, which the pass end ignores on a first pass. Retirement follows sequence numbers, and
       the token still enters both merges in one cycle, so the ordering rules of doc/interface.rst
       are unchanged.
     - No issue.

Not checked
-----------

The review did not examine the following.

- Whether the synthesized base uses ``head_first`` only inside the take logic, and whether the QN
  pins named in eco/README.rst carry the named registers. The proof drives the net in the RTL, so
  a netlist that served another reader of ``head_valid``, such as ``head_pop`` or the slot
  multiplexers, from ``head_first`` would escape it.
- Timing of the changed paths, the metal change script and the layout. No layout or sign-off was
  run.
- Gate-level simulation and the second respin change.
