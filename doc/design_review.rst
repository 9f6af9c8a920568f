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
