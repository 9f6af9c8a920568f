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
       with pclk at half the core clock's period (eco/README.rst).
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


Review of the 1.45 GHz speed grade
==================================

Scope
-----

The 1.45 GHz grade takes the layout that signs off at 740 ps to 689 ps at SS, as section 14 of
doc/specification.rst gives it. That section was reviewed against the requirements by a reviewer
who had no part in it, given only the requirements and the section. The reviewer read the Liberty
views of the three memories and the kit's SEQ, AO and INVBUF views at SS and TT, and made no STA,
layout, power or IR run. Figures marked as estimates rest on an assumed load, wire or clock tree.

Findings
--------

The four findings of the plan's own review of the grade are the first rows of the table below,
numbered 10 to 13 after the nine of section 1. The reviewer's cases follow as R1 to R7.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 33 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - The 100 ps merge reserve does not cover the first respin change at 689 ps. On release 1.2
       the change costs 132 ps through pipe 0's ``head_first`` (170.4 ps in the base, 38.4 ps left
       in the respin), and 104 ps with its gates placed by their own hooks (66.3 ps left), since
       the spare flop is an LVT SDFHx1 where the base has an SLVT register.
     - High
     - The base keeps at least 140 ps through each merge's ``head_first`` at 689 ps. The spare
       cells beside each merge are chosen for that path.
     - The respin table at both grades (runs/respin_6.rst), sign-off of both revisions at 689 ps
   * - 11
     - IR drop reaches the 3% limit before any timing fix, because power is simulated at the
       signed-off period and all dynamic power scales. Release 1.2 at 689 ps reads 241.33 mW, VDD
       2.99% and VSS 2.83% (sign-off power and IR groups with signoff/gelada_rru_1450.toml),
       against 225.0 mW and 2.79 / 2.63% at 740 ps.
     - High
     - The grid is strengthened where the drop map peaks, to at most about 2.9% at 689 ps. Both
       grades and the respins keep that grid.
     - The sign-off IR check at both grades, the drop map in runs/ir_1.rst
   * - 12
     - The memories' clock lead was counted as a source of time. Leading a macro's clock by d gives
       its read cycle d and takes d from the decode cycle. The worst path at 740 ps is a decode path
       into a macro address (+27.7 ps, so -23.3 ps at 689 ps).
     - Medium
     - The clock lead makes no time, so the 51 ps is found in logic, cell flavour and size, and
       wire. From release 1.4 the lead is set per memory for hold and skew: as early as the skew
       over flops and memory pins allows, within the setup slack of the paths into the memory's
       pins and at least 12 ps before its earliest capture register (specification, clock
       structure).
     - Read and address slack of every memory at 689 ps (runs/grade_1.rst, runs/hold_2.rst),
       scripts/clock_report.tcl at every corner
   * - 13
     - The block's share of ``m_res_tready`` shrinks from 345 to 294 ps. Its path into the output
       credit logic measured +11 and +13.6 ps at 740 ps in earlier layouts. On release 1.2's layout
       at 689 ps the result ready reads -4.4 ps and the exception ready +13.3 ps (to a clock gate
       enable in the output queue of ``u_encap``).
     - Medium
     - Each ready input was to feed only its output register slice's load if the path missed. The
       first layout closed at 689 ps (synthesis and repair at 689 ps, no RTL change) reads +6.5 and
       +19.6 ps (to ``u_encap.filled[1]``), so the RTL is unchanged and the streams' cycle
       behaviour stays as doc/interface.rst gives it.
     - Port paths by class at 689 ps (runs/grade_1.rst), the stall runs of the testbench
   * - R1
     - The 140 ps reserve leaves 8 ps after the 132 ps measured with the LVT SDFHx1 spare and
       36 ps after the 104 ps with gates placed by their hooks. Release 1.2 keeps 119.4 ps at
       689 ps, so the change would miss by 12.6 ps on it. The section named an LVT SDFHx1 and
       also left the flavour and drive open, while at SS SLVT saves 16.5 to 18.5 ps on the flop
       and 4.7 to 6.5 ps a gate.
     - High
     - The 12 spare groups beside the merges are SLVT (flow/spare_cells.tcl), of the kinds that
       the change's gate files name (SDFHx1, AOI22x1, OAI22x1), so the patches and their proofs
       are unchanged. The respin script places each takeover gate by its own hooks with its flop
       and the flop's loads beside it (runs/respin_trial_3.rst). The limit flop then drives about
       3.3 fF, where an SLVT SDFHx2 gains only 3 to 4 ps (64.0 against 67.5 ps at 4 fF), and an
       x2 would need new gate files and proofs, so x1 stays. The layout keeps 140 ps through
       ``head_first`` at 689 ps.
     - runs/respin_6.rst, sign-off of both revisions at 689 ps
   * - R2
     - The trie level's table at 689 ps leaves out the 5% OCV on the macro read (12.0 ps), on the
       node register's clock to output (3.75 ps) and on the unshared clock branches (about 20 ps).
       With them the logic left is about 367 ps in the read cycle and 510 ps in the decode cycle,
       against 399 and 534 ps. A macro derate set on the memory cells would also replace the 5%
       OCV there instead of multiplying it.
     - Medium
     - The table has rows for the three terms and gives 367 and 510 ps. The derate is not a fault.
       The sign-off's rule is a 10% derate in place of the 5% on instances with only a typical
       view, constraints/gelada_rru.sdc sets exactly 0.90 and 1.10 on those cells, the sign-off's
       sdc check reads them, and every path through a macro is timed with them.
     - Read and address slack of every memory at 689 ps (runs/grade_1.rst)
   * - R3
     - The port shares of 364, 294 and 334 ps leave out the early OCV of a capture register's
       insertion (380 x 0.05 = 19 ps) and the register's offset from the mean arrival (about 30 ps,
       estimate), which leaves ``m_res_tready`` about 245 ps. The ready rule still allowed a
       one-entry slice whose ready reaches the output credit logic.
     - Medium
     - The share is defined as the period less the budget and 25 ps. The clock OCV and the port
       register's offset lie inside the timed path, which sign-off times with propagated clocks.
       The ready slacks are those of finding 13. No two-entry slice is added, because the path
       meets at 689 ps with the present output queue, where ready feeds the output register's load
       and the queue's shift.
     - Port paths by class (runs/grade_1.rst), the stall runs of the testbench
   * - R4
     - Static drop is local, so scaling the peak by one macro's power gives 3.002% at a 256x128
       macro (2.69 / 2.5) and 3.013% at another (1.62 / 1.5). The 2.9% target leaves 3.4% of local
       power for the cells that closure upsizes. The section did not name the macro power of the
       IR figure.
     - Medium
     - The IR run takes the grade's locked figures a macro, 2.69 and 1.62 mW at 1.45 GHz, and the
       specification names them for both grades.
     - runs/ir_1.rst
   * - R5
     - The memory views are typical only and take a 10% derate at SS, while the kit's flops and
       gates slow by 1.34 to 1.41 from TT to SS. At 1.37 the read would take 298.7 ps against
       239.8 ps and the read cycle would lose 61.8 ps. The logic rows and the -23 ps forecast rest
       on the views without being marked.
     - Low
     - Every figure of the section that rests on the memory views is marked as an estimate, as
       the sign-off notes on every path through a macro.
     - doc/specification.rst, sections 13.4 and 14.2
   * - R6
     - The section did not say where the 140 ps applies. The period less 140 ps is 600 ps at
       740 ps, which holds 140 ps and not 191 ps, and in a respin's constraints it would fail the
       respin by its own cost of 104 to 132 ps.
     - Low
     - The reserve is a constraint of the layout mode alone (``sdc_mode`` layout in
       constraints/gelada_rru.sdc, closed at 689 ps), and of no sign-off mode of either grade or
       of the respins. The 191 ps at 740 ps follows from it.
     - constraints/gelada_rru.sdc, sign-off of both revisions at 689 ps
   * - R7
     - The four-pass latency is given as 104 cycles in section 13.3 and 103 in the testbench, and
       the direct hit is not given beside it.
     - Low
     - Section 13.3 counts the block's cycles, 28 for a direct hit and 28 + 3 x 25 = 103 for four
       passes, as the testbench measures them. Both are within 40 cycles and 128 reorder entries.
     - Direct-hit and four-pass figures of the testbench (runs/release_1.rst)

Cases that passed
-----------------

The reviewer found the cases below consistent with the section.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Case
     - Figures
     - Result
   * - Memory read and setup, all three views
     - 218 x 1.10 = 239.8 ps, taken as 240, and 50 x 1.10 = 55 ps
     - Pass
   * - Node register setup of 25 ps
     - SDFHx1 D setup at SS is 24.1 to 25.0 ps in LVT and 20.7 ps in SLVT
     - Pass
   * - Table totals
     - Each cycle adds up to 740 ps and to 689 ps
     - Pass
   * - Worst trie path at 689 ps
     - 27.7 - 51 = -23.3 ps
     - Pass
   * - Merge reserve conversion
     - 140 + 51 = 191 ps, 170.4 - 51 = 119.4 ps
     - Pass
   * - Port shares
     - 364, 294, 334 and 5,475 ps at 689 ps, 415, 345 and 385 ps at 740 ps
     - Pass
   * - Line rate at 1.45 GHz
     - 0.88 x 1.351 / 1.451 = 0.82 requests a cycle
     - Pass
   * - Macro power
     - 2.5 x 1.074 = 2.685, taken as 2.69 mW, and 1.5 x 1.074 = 1.611, taken as 1.62 mW
     - Pass
   * - Leakage held at 3.3 mW
     - 25 macros at 128.9 uW give 3.22 mW, so the scaled macro row holds about 0.24 mW of
       leakage too many
     - Pass, on the safe side
   * - A stage on every trie level
     - 28 + 8 = 36 cycles for a direct hit, 103 + 32 = 135 for four passes, over 128
     - Rejected, as the section says
   * - One cycle more in the merge
     - 29 cycles for a direct hit, 107 for four passes
     - Pass if the decision stays in one cycle
   * - One cycle more at the output ports
     - 29 cycles for a direct hit, reorder depth unchanged
     - Pass with a two-entry slice
   * - Throughput at two passes
     - One request a cycle from two pipes, 0.88 x 135 = 119 reorder entries
     - Pass
   * - Crossing maximum delay
     - One period, 689 ps
     - Pass


Trie position and APB crossing against a core reset
===================================================

Four faults were found in the RTL and constraints of release 1.4 by concrete cases worked
through the trie level, the APB crossing and the sign-off modes. Each is given below with its fix,
which changes the crossing's architecture as the specification's APB crossing now describes it.

.. list-table::
   :header-rows: 1
   :widths: 36 8 33 23

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A table whose fourth level starts at key bit 256 (start 100, skips of 64, 64 and 28) returns
       the default target, because the eight-bit key position wraps and the level reads key bits
       again.
     - High
     - The position stops once it passes 127, where the window reads zeros.
     - test=trie_depth, model tests
   * - A WCMD that begins at the pclk edge that ends a WDATA write, with a 2.5 ns core reset
       0.45 ns later, writes an invalid target or an all-zero encapsulation entry and ends without
       ``pslverr``. A write that begins 1.6 ns into a 10.4 ns reset is performed after it.
     - High
     - An access ends only once the handshake is back to zero. Each core reset leaves a notice,
       and the core refuses every request until the APB side has taken the notice between
       accesses.
     - test=apb_reset_cut
   * - A core reset during a read rewrites the response registers with 0 and an error and clears
       the acknowledge while pclk samples them.
     - High
     - The acknowledge and response take no core reset, and a reset during an open handshake sets
       the error bit at the acknowledge's fall.
     - test=apb_response_hold with the response watch
   * - ``scan_en`` is held by case analysis in both sign-off modes, so its switch into scan
       enables and clock-gate test enables is timed nowhere.
     - Medium
     - The shift mode leaves ``scan_en`` free, with its budget against both clocks.
     - Sign-off slack in shift, make check-input-hold (runs/scan_enable_1.rst)

