========================
Gelada-RRU Specification
========================

.. sectnum::
   :suffix: .

Design
======

Gelada-RRU resolves the route of every packet of an 800G cloud DPU. The parser sends one request per
packet, naming a route table, an IPv4 or IPv6 destination and a flow tag. Each pass walks a
longest-prefix-match trie of one table and reads a target. A next hop ends the request. A peering,
transit-gateway or endpoint target names another table, and the request is recirculated into a new
pass. Results leave in request order, with the underlay header fields of an encapsulation entry, to
the packet editor. A request that finds no route, needs a fifth pass or revisits a table leaves on
the exception stream to the slow path. Tables are written over APB, which runs on its own clock.

The block is one flat level, ``gelada_rru``, in ASAP7. The core clock runs at 1.35 GHz (740 ps) at
SS, 0.63 V and 100 C. Ports, word formats and registers are given in doc/interface.rst.

The parameter ``NUM_PIPES`` sets the number of lookup pipes and is 2. Each pipe takes one pass a
cycle and holds a full replica of the lookup tables. One pipe would take about 40% off the cells
but keeps a request a cycle only for direct hits.

The planned size is broken down in the table below. Pass contexts dominate it. Each pipe registers
its context (about 240 bits) twice for every memory, about 4,800 flops, and holds 2,400 more in its
recirculation queue. Each trie level adds a 128-bit node register and about 1,500 cells of decode.

==================================================================  ==============
Part                                                                Cells
==================================================================  ==============
One pipe (merge to recirculation return)                            30,000
Shared units (ingress to exception output, APB, configuration)      17,000
Spare cells                                                         1,000
Total with two pipes                                                about 78,000
Synthesized total (run signoff_5)                                   55,943
==================================================================  ==============

Synthesis gives 28% fewer cells than planned, because each pipe came to about 23,100 cells against
30,000. ``NUM_PIPES`` stays at 2, the value nearest 78,000, and nothing is padded. The RTL is frozen
from the first full sign-off on (runs/signoff_3.rst). A later RTL change needs a reason from a report,
a review or a failing test, given with the change.

The block contains 25 SRAM macros, as listed in section 4.


Clocks, resets and modes
========================

Clocks and modes
----------------

The two clocks are asynchronous to each other and may run at any ratio, each at or below its rated
frequency. The modes are defined in the table below.

=======  ========  ======  =========  =======
Mode     clk       pclk    test_mode  scan_en
=======  ========  ======  =========  =======
func     740 ps    10 ns   0          0
shift    10 ns     10 ns   1          timed
=======  ========  ======  =========  =======

In the shift mode ``scan_en`` is timed at the 10 ns shift clocks into every scan enable and clock-gate
test enable of both clocks, with its budget against each clock.

Uncertainty is 25 ps for setup and 10 ps for hold on both clocks, with 5% OCV. Setup is signed off
at SS and hold at SS and FF. Every path between the clocks, and every path from an asynchronous
input, is bounded by a maximum delay of 740 ps. Port budgets are given in doc/interface.rst.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the APB domain. Each passes an
``rru_reset_sync`` (two flops of its domain clock, synchronous on assertion and on release), and a
registered tree with one register stage per unit then spreads it. Every register of a domain
therefore sees the reset at the same clock edge. Registers have a synchronous reset or none
(datapath). There is no asynchronous reset, because ASAP7 has no scan flop with one, so a reset
takes effect only while its clock runs.

The handshake outputs of each domain are gated by both the synchronizer output and the tree output
of that domain, so they fall with the first and rise with the last. These are ``s_req_tready``,
``m_res_tvalid`` and ``m_exc_tvalid`` in the core domain and ``pready`` in the APB domain. No port
takes a transfer while the logic behind it is in reset.

A core reset alone discards every request in flight and keeps the SRAM contents. The configuration
registers return to their reset values and the counters clear. A write token already in the pipes
is applied to both replicas or to neither, because both pipes leave the tree at one edge. An APB
reset alone leaves traffic running and clears the APB side of the handshake below.

APB crossing
------------

Every register lives in the core domain. Each APB access crosses through ``rru_cfg_sync`` in a
four-phase handshake with qualified data, in the steps below.

1. The pclk side holds the address, write data, write flag and strobes stable and raises ``req`` in
   the cycle in which the access begins.
2. The core sees ``req`` through its synchronizer, performs the access and raises ``ack`` together
   with the read data and an error bit.
3. The pclk side sees ``ack`` through its synchronizer and lowers ``req``.
4. The core lowers ``ack`` when it sees ``req`` low.
5. The pclk side sees ``ack`` low, takes the read data and error, and ends the access (``pready``
   high with ``prdata`` and ``pslverr``).

``pready`` stays low until step 5, so an access has a variable number of wait states. Because an
access ends only once the handshake is back to zero, the next access never waits to raise ``req``.
The acknowledge, read data and error take no core reset. They hold from the rise of ``ack`` until
the core sees ``req`` low, and the read data until the next answer, so the pclk side can sample
them after step 5's synchronizer. A core reset meets an access as follows.

- The core performs nothing while it is in reset. After each core reset it answers every request
  with an error and performs nothing until the pclk side has taken a notice that the core gave
  after leaving that reset, because the access may have begun before the reset or during it, when
  the registers held other values. The pclk side samples ``psel`` and ``penable`` only at its
  edges, so an access phase can begin in a pclk cycle that holds a whole short core reset.
- The notice is a level that the core inverts and the pclk side takes by copying it into a taken
  flag. Each crosses through a synchronizer. The core inverts the notice only while it equals the
  flag as seen in clk, that is once its last value has been taken, so every take of the new value
  is made after the inversion, whatever the delays. After a reset the core inverts it at its first
  cycle out of reset, or as soon as the value before has been taken, and only the take of that
  new value ends the refusal, once no request is open. A take made for an earlier reset, or during
  this one, therefore never ends it.
- The pclk side takes the notice whenever the notice that it sees differs from the flag, except
  while an access waits to start, because that access may have begun before the reset. It starts
  without the take and is refused. In the cycle that samples a new access it takes the notice
  first and starts the access one cycle later, so that the core sees the flag before the request.
  The request of an access already started when the notice is taken reaches the core first, and
  is refused.
- An APB reset clears the flag. So that the core never reads the cleared flag as a take, the pclk
  side raises a restart signal in its reset, which the core sees through a synchronizer and echoes
  back through another. While the core sees the restart, it holds the notice at zero and drops an
  inversion not yet taken. The pclk side clears the flag once it sees the echo, lowers the restart
  after its reset, and takes nothing until the echo has fallen, because a notice seen before that
  may be older than the restart. This also gives the notice and the flag their first values.
- A core reset while the core's handshake is open (``req`` or ``ack`` high) sets the error bit when
  ``ack`` falls, so an access that the core performed before the reset ends with ``pslverr``.
- The pclk side keeps a two-flop copy of the core reset. While the copy is asserted, an access that
  begins ends at once with ``pslverr``, and one in progress lowers ``req`` and ends with ``pslverr``
  once ``ack`` is low. It waits one more cycle first, because the acknowledge synchronizer can lag
  the copy's by a cycle.
- The core abandons a waiting access (an encapsulation write, or a write token not yet issued) if
  its synchronized ``req`` falls or it enters reset before it acknowledges.
- After an APB reset, ``req`` stays low for at least two pclk cycles and until the synchronized
  ``ack`` is low. This keeps the next access from taking an acknowledge meant for an abandoned one.

An access that begins while the core is in reset therefore ends with ``pslverr`` and has no
effect, and an access in progress when the core enters reset ends with ``pslverr`` and has taken
effect only if the core performed it before entering reset, for any sequence of core resets of
two ``clk`` cycles or more, with or without an APB reset, at either clock's phase and any ratio
of the two clocks. The access counts as in progress until ``ack`` has fallen, and as ended if it
falls at the edge at which the core enters reset. An access that begins after the core has left
reset is refused only while the notice is on its way, within the cycles that doc/interface.rst
gives under First transfer after a reset, and never performed wrongly.


Pipeline
========

Units
-----

The units are listed in data-flow order below. Each is one module.

======================  =======================  =========  ============================================
Unit                    Module                   Instances  Function
======================  =======================  =========  ============================================
Ingress                 rru_ingress              1          input register and eight-entry request queue
Admission               rru_admit                1          up to two requests a cycle, sequence numbers,
                                                            context writes
Merge                   rru_merge                per pipe   slot choice (write token, queue head, new
                                                            request)
Recirculation queue     rru_recirc_queue         per pipe   11 passes waiting for their pipe
Root stage              rru_root_stage           per pipe   root entry of the table
Trie level              rru_trie_level           8 per      node read, match, child address
                                                 pipe
Target stage            rru_target_stage         per pipe   target entry
Pass end                rru_pass_end             per pipe   final result, recirculation or exception
Recirculation return    rru_recirc_return        per pipe   two register stages back to the queue
Reorder                 rru_reorder              1          valid bits, in-order retirement
Encapsulation           rru_encap                1          encapsulation read, result word
Exception output        rru_exc_out              1          exception word
APB and configuration   rru_apb, rru_cfg_sync,   1          registers, counters, table writes
                        rru_cfg
======================  =======================  =========  ============================================

``rru_pipe`` holds one pipe from merge to recirculation return. SRAMs, clock gates and synchronizers
stand behind the wrappers ``rru_sram_256x64``, ``rru_sram_256x128``, ``rru_rf_128x64``,
``rru_clock_gate``, ``rru_sync2`` and ``rru_reset_sync``.

Memory stages
-------------

Each memory stage takes two cycles. In the read cycle the macro delivers the word whose address it
sampled at the start of the cycle, and the first part of the decode runs before the stage register.
In the decode cycle the decode finishes and drives the address pins of the next macro, which
sample it at the end of the cycle. Section 13.4 gives the split.

Latency
-------

The cycles of a direct hit are counted in the table below. Latency runs from the clock edge that
transfers the request to the edge that transfers its output word, without contention.

========================================  ======
Step                                      Cycles
========================================  ======
Ingress, admission, merge                 2
Root, eight trie levels, target           20
Pass end and result write                 1
Reorder head check and memory read        2
Encapsulation read                        2
Output register                           1
Total                                     28
========================================  ======

A recirculated pass adds 25 cycles: three back to the merge (two return stages and the queue), 21
through the pipe (merge and memories) and one at the pass end.


Memories and entry formats
==========================

Macros
------

Each pipe holds a full replica of the lookup tables. The macros and their instances are listed
below, for pipe ``p`` and trie level ``L``.

==============  ==================  ========  ========================================
Memory          Macro               Count     Instance
==============  ==================  ========  ========================================
Root            fakeram_256x64      2         u_pipe_<p>/u_root/u_mem/u_macro
Trie level L    fakeram_256x128     16        u_pipe_<p>/u_level_<L>/u_mem/u_macro
Target          fakeram_256x64      2         u_pipe_<p>/u_target/u_mem/u_macro
Encapsulation   fakeram_256x128     1         u_encap/u_mem/u_macro
Context         fakeregfile_128x64  2         u_ctx_mem_<p>/u_macro
Result          fakeregfile_128x64  2         u_res_mem_<p>/u_macro
==============  ==================  ========  ========================================

The macros read synchronously. Read data appear after the clock edge that samples the address, and
a read and a write of one address in one cycle return the old word. Both clocks of a register file
are ``clk``. A table write takes 64 bits of write data for a 64-bit memory and 128 bits otherwise.
Bits marked reserved are written as 0 and are not used.

Root entry
----------

The root memory holds one 64-bit entry per table, with one half for each address family. The IPv4
half is bits [24:0] and the IPv6 half is bits [56:32]. The fields of a half are given below, with
bit numbers within the half.

=======  ==============  ===============================================
Bits     Field           Meaning
=======  ==============  ===============================================
[24:17]  default_target  target index used when no prefix matches
[16]     default_valid   the default target is valid
[15:9]   start_pos       key bit at which level 1 starts (0 to 127)
[8:1]    node_ptr        level-1 node address
[0]      valid           the family has a trie in this table
=======  ==============  ===============================================

Trie node
---------

Each trie level memory holds one node per 128-bit word, in the format below.

=========  =============  ======================================================
Bits       Field          Meaning
=========  =============  ======================================================
[127:122]  reserved
[121:114]  result_base    target index of the first internal prefix
[113:99]   prefix_bitmap  internal prefixes of 0 to 3 bits past the skip
[98:91]    child_base     address of the first child, or at level 8 the target
                          index of the first full-stride prefix
[90:75]    child_bitmap   children (levels 1 to 7) or full-stride prefixes
                          (level 8), indexed by the child index
[74:72]    stride         child index width, 0 to 4 bits
[71:8]     skip_bits      bits to match, the first key bit in [71]
[7:1]      skip_len       number of skip bits, 0 to 64
[0]        valid          the node exists
=========  =============  ======================================================

Target entry
------------

The target memory holds 64-bit entries in the format below. Types 0 to 3 are next hop, peering,
transit gateway and endpoint. Types 4 to 7 are reserved and resolve as a next hop.

========  ===========  ==================================================
Bits      Field        Meaning
========  ===========  ==================================================
[63:60]   reserved
[59]      valid        the target exists
[58:56]   ttype        target type
[55:48]   next_table   table of the next pass (types 1 to 3)
[47:40]   encap_index  encapsulation entry of the result
[39:0]    next_hop     next-hop fields, returned in the result word
========  ===========  ==================================================

Context entry
-------------

Admission writes a 64-bit context entry at the sequence number of each request, in the pipe that
takes it. Retirement reads it. The format is given below.

========  ========  ======================================
Bits      Field     Meaning
========  ========  ======================================
[63:57]   reserved
[56]      v6        IPv6 destination
[55:48]   table_id  table of the first pass
[47:16]   flow_tag  flow tag of the request
[15:0]    handle    packet handle of the request
========  ========  ======================================

Result entry
------------

The pass end writes a 64-bit result entry at the sequence number when a request finishes, in the
pipe that holds it. The format is given below. A next hop needs no next table, so the entry fits in 64 bits.

========  ===========  ==========================================================
Bits      Field        Meaning
========  ===========  ==========================================================
[63:61]   status       0 for a next hop, else the exception reason code
[60:59]   pass_m1      passes taken minus one
[58:51]   final_table  table of the last pass
[50:48]   ttype        type of the target read in the last pass
[47:40]   encap_index  encapsulation index of that target
[39:0]    next_hop     next-hop fields of that target
========  ===========  ==========================================================

The last three fields are 0 when the last pass read no target.

Encapsulation entry
-------------------

The encapsulation memory holds 256 entries of 128 bits of underlay header fields. The block does
not interpret them and copies the entry into bits [127:0] of the result word.

Pass context
------------

The pass context travels with each pass through the pipe. It carries the sequence number, the pass
count, the current table, the tables of the earlier passes, the IPv6 flag, the destination, the key
position, the best match so far with its valid bit, the node pointer and the active bit. A write
token uses the same slot and carries the memory select (4 bits), the address (8 bits) and the data
(128 bits).


Trie walk
=========

Key
---

The key ``K`` is the destination ``dest[127:0]`` for IPv6 and ``{dest[31:0], 96'b0}`` for IPv4.
Key bit ``i`` is ``K[127-i]``, so bit 0 is the most significant bit of the address. Key bits at
positions above 127 read as 0. Every pass uses the family of its request.

Root stage
----------

The root stage reads ``root[table]`` for the current table of the pass and takes the half of the
family. It then sets the walk state as follows: ``best_valid = default_valid``,
``best = default_target``, ``pos = start_pos``, ``ptr = node_ptr`` and ``active = valid``.

Trie levels
-----------

Levels 1 to 8 follow in order. A level does nothing while ``active`` is 0. Otherwise it reads
``node = level_L[ptr]``. If ``node.valid`` is 0, ``active`` is cleared. Else, with
``s = skip_len``, ``t = stride`` and the key window ``W[j] = K bit (pos + j)``, the level applies the
rules below.

1. Skip. For every ``j < s``, ``W[j]`` must equal ``skip_bits[63-j]``. A mismatch clears ``active``
   and leaves ``best`` unchanged, and the rules below do not apply.
2. Child index. ``c`` is ``W[s]`` to ``W[s+t-1]`` read as a ``t``-bit number, ``W[s]`` most
   significant. It is 0 when ``t`` is 0.
3. Internal prefixes. For ``l`` from ``t-1`` down to 0, the prefix of ``l`` bits past the skip has
   bit ``b = (2^l - 1) + (c >> (t-l))`` of ``prefix_bitmap``. The longest one that is set gives
   ``best = result_base + popcount(prefix_bitmap[b-1:0])`` (mod 256) and sets ``best_valid``. A node
   with stride 0 has no internal prefix.
4. Levels 1 to 7. If ``child_bitmap[c]`` is set, ``ptr = child_base + popcount(child_bitmap[c-1:0])``
   (mod 256) and ``pos = pos + s + t``. Else ``active`` is cleared.
5. Level 8 has no children. Its child bitmap and child base hold the results of prefixes that end
   ``t`` bits past the skip. If ``child_bitmap[c]`` is set,
   ``best = child_base + popcount(child_bitmap[c-1:0])`` (mod 256) and ``best_valid`` is set. This
   result takes precedence over an internal prefix of the same node, because it is longer. The walk
   ends after level 8.

``popcount`` of an empty range is 0. A skip length above 64 or a stride above 4 is a software error,
and the outcome is undefined.

Target stage
------------

If ``best_valid`` is set, the target stage reads ``target[best]``. The pass has no route when
``best_valid`` is 0 or the target's ``valid`` bit is 0.


Pass end and exceptions
=======================

Pass end rules
--------------

The pass end applies the rules below in order.

1. No route. The request is final with status ``REASON_NO_ROUTE`` (1).
2. Type 0, or 4 to 7. The request is final as a next hop with status 0.
3. Type 1, 2 or 3. If this was pass 4, the request is final with status ``REASON_PASS_LIMIT`` (2).
   Else, if ``next_table`` is the table of this pass or of any earlier pass (the original table
   included), the request is final with status ``REASON_REVISIT`` (3). Else the pass recirculates
   with ``table = next_table`` and the pass count raised by one.

A final request writes its result entry in its pipe and sets its reorder valid bit. The final table
is the table of the last pass, and the target fields come from the target entry read in that pass.

Retirement
----------

Retirement takes requests in sequence order. A request with status 0 leaves as a result word on
``m_res``. It carries the handle and flow tag from the context entry, the type, pass count, final
table, encapsulation index and next hop from the result entry, and the encapsulation entry at
``encap_index``. Any other status leaves as an exception word on ``m_exc``, with the handle, flow
tag, reason (the status), final table and pass count. Unused and reserved bits are 0. The bit
positions are given in doc/interface.rst.


Ordering rules
==============

The rules below keep the pipes from ever stalling and fix the order of every table write.

1. A pipe never stops. Each cycle its merge fills the slot with, in order of priority, a write
   token, the head of its recirculation queue or a new request. In the base design a new request
   takes the slot only when one is offered, no token enters and the recirculation queue was empty at
   the start of the cycle.
2. Admission offers the two oldest waiting requests to both merges, offer 0 being the older. Pipe 0
   takes offer 0. Pipe 1 takes offer 0 if pipe 0 did not, else offer 1. A merge takes an offer only
   when rule 1 gives it the slot. Up to two requests are admitted a cycle, in arrival order. The ingress queue fills while both pipes recirculate and
   drains two a cycle after.
3. A recirculating pass always enters its queue first. A slot goes to anything but the queue head
   only if the queue has room for a pass arriving in that cycle. A write token enters only when
   every queue has room for one more pass.
4. A write token enters both merges in the same cycle and writes its memory when it reaches that
   stage. A pass that enters its merge before the token reads the old entry at every memory, and a
   pass that enters after it reads the new one. Passes of one request may see different versions.
5. Admission needs a free reorder entry for each request. Sequence numbers are allocated in order
   (offer 0 takes ``n`` and offer 1 takes ``n+1``) and retired in order, so two counters suffice.
   Offer 0 is valid only with one free entry, and offer 1 only with two.
6. Retirement reads only entries whose valid bit was set in an earlier cycle, so a read does not meet
   a write of the same address.
7. Retirement is in request order across both output streams. A stalled stream holds the other,
   and no word is lost under back-pressure.
8. An encapsulation write records the sequence number of the newest request admitted when the
   command arrives, or nothing when no request is in flight. Once that request has passed the
   encapsulation read of retirement, retirement is held for one cycle and the write is made in that
   cycle. With nothing recorded the write is made at once. The APB access ends only when the memory
   has been written. A core reset before that ends it with ``pslverr``.

Rule 8 lets the write complete under continuous traffic. Because it is not posted, a core reset
cannot discard a write that was already acknowledged.


Floorplan
=========

The plan put the die near 372 um by 186 um at 63% utilization for 78,000 cells. Synthesis gives
about 55,300 cells, so at 63% the die is narrower. The outline fixed at RTL freeze is given below.
Utilization counts cells, taps and macros over the core and is 63% when placed. The macro sizes
come from the abstract views.

==========  ==================  ==============
Outline     Size (um)           Area (um2)
==========  ==================  ==============
Die         340.254 x 186.300   63,389
Core        337.230 x 183.060   61,733
==========  ==================  ==============

The die is 1.83 to 1, because the two 84 um trie macros and the strip between them set the height.
Data flow west to east. Pipe 0 occupies the north half and pipe 1 the south half. The regions along
the x axis are given below.

===========================  ===========  =================================================
Region                       Width (um)   Contents
===========================  ===========  =================================================
West strip                   25           ingress, admission, both merges
Ten macro columns            10 x 25.7    a logic channel of about 9 um, then the macros
                                          (16.7 um wide) of one memory of both pipes
East strip                   55           pass ends, reorder valid bits, the four register
                                          files in one column, encapsulation macro,
                                          retirement, output registers
===========================  ===========  =================================================

The columns are in walk order from west to east: root, levels 1 to 8, target. In each column pipe
0's macro is flush with the north core edge, and pipe 1's, mirrored about the x axis, is flush with
the south edge. The 256x128 macros are 84 um tall, so a strip of 15 um remains between them.

Every fakeram has its pins on its west edge on M4, with the read data in the lower 37 um and the
address and controls at the top. Successive macros along a pipe alternate between R0 and MX. Each
macro's read data then face the next macro's address pins, and a hop between them stays near 30 um
(estimate). Each column's logic sits in the channel on its west side. The recirculation return
crosses each half from east to west over the macros on M6, with its two register stages placed in
channels on the way.

Request pins are on the west edge and result and exception pins on the east edge, on M4. APB,
configuration, clock, reset and test pins are at the centre of the south edge, on M5. Signals route
on M1 to M7. Macros have halos, and the channel mouths have soft placement blockages where
congestion shows.


Clock structure
===============

``clk`` enters at the centre of the south edge. A trunk rises to the central strip, and a
length-matched tree along the strip feeds a rib that runs north and south in each channel on M7.
Every rib top therefore sees the same delay. On M6 and M7 the trunk, the feed and the ribs keep
twice the least spacing, 0.064 um, at the least width, 0.032 um. The wires from the ribs' segment
buffers to the clock gates use the default rule. The clock wires are not widened, because the ASAP7
width table for M6 and M7 steps from 0.032 um straight to 0.16 um. Clock gates stand at one depth
under the ribs, each cloned for every cluster of up to 20 registers, and every clock head is brought
within 12 ps of one latency by delay cells before timing repair. A rib segment whose heads are all
early takes one delay cell ahead of its driver, in place of one for each head. Each SRAM has a clock
head of its own, hung from the rib above the segment nearest its clock pin, one segment buffer
earlier than the register heads. Every memory input asks 50 ps of hold, so each memory is clocked
as early as the three bounds below allow, each applied per memory by the tree script.

==========  ==================================================================================
Bound       Rule
==========  ==================================================================================
Skew        No earlier than 50 ps before the latest register clock pin on global routes (late
            arrivals with the derate). On the extracted layout any clock head whose pins stand
            more than 53 ps before that pin (without the derate) is made weaker, so that the
            skew over flops and macro clock pins stays within its limit
Input       No further ahead than leaves 10 ps of setup slack on the paths into its pins
Read        At least 12 ps before the earliest register that captures its read data
==========  ==================================================================================

The skew is held by the latest register pin and the earliest memory, not by one bound on every
memory. The lead gives a macro's read cycle what it takes from the decode cycle that drives its
address, so it makes no time, and the input bound keeps it within the decode cycle's slack.
Flops and clock buffers are LVT. ``pclk`` drives the APB side and
scan chain 15 at the south centre.

The core insertion delay is budgeted as follows.

=================================================  ===========
Part                                               Budget (ps)
=================================================  ===========
Trunk, clock pin to rib tops                       200
Leaves, rib top to register and macro clock pins   120
Margin                                             60
Limit                                              380
=================================================  ===========

The skew limit of 60 ps at every corner is shared as follows.

==============================  ==========
Term                            Share (ps)
==============================  ==========
Across rib tops                 20
Within a rib                    25
Gated branches                  15
Limit                           60
==============================  ==========

Insertion delay and skew are measured by scripts/clock_report after clock tree synthesis, at every
corner, over the flops and macro clock pins.


Power grid
==========

The grid uses the layers below.

==========  ==========================================================================
Layers      Use
==========  ==========================================================================
M1, M2      standard-cell rails
M5, M6      core straps, and the macro grids that join the macro M4 power pins from M5
M7          core straps at 21.6 um, and one pair over the middle of each register file
M8, M9      power straps only, the supplies entering at the M9 strap pins
==========  ==========================================================================

A register file draws about seven times the power density of a 256x128 macro, and its column
lies midway between two pairs of core M7 straps. Its own M7 pair joins the M6 straps under it to
the M8 straps across it, so that its current does not cross up to 10 um of M6. At 689 ps this
took the drop at the register files from 2.99% to the figures of runs/ir_1.rst.

The static IR drop limit is 3% per rail. The macros are assumed to draw the power below, which the
specification gives for the analysis.

==================  =====  =============  ==========
Macro               Count  Each (mW)      Total (mW)
==================  =====  =============  ==========
fakeram_256x128     17     2.5            42.5
fakeram_256x64      4      1.5            6.0
fakeregfile_128x64  4      1.5            6.0
Total               25                    54.5
==================  =====  =============  ==========

The standard-cell power is taken from the activity of the workload testbench run.


Scan and test
=============

Every register is on one of 16 scan chains, as shown below. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``.

=======  ======  ================================================================
Chains   Clock   Contents
=======  ======  ================================================================
0 to 14  clk     core flops, balanced in length and stitched by placement
15       pclk    APB flops
=======  ======  ================================================================

No chain ends on the first stage of a synchronizer. The synchronizers and the spare flops are scan
flops in the chains like the rest. ``test_mode`` forces the inputs of both reset synchronizers
inactive, so in test the reset state comes from the chains. ``scan_out`` is tied low in the RTL, and
the chains are stitched during layout.

Clock gates (``rru_clock_gate``, the kit's ICG cell) gate each pipe stage's registers on the stage's
valid bit. Their test enable is ``scan_en``, so every gated clock runs during shift.


Spare cells and respin
======================

Spare cells
-----------

The base carries 69 groups of 13 spare cells, 897 in all (1.5% of the logic cells). Each group
holds a tie cell, two INVx2, a BUFx4, two NAND2x1, two NOR2x1, an AOI22x1, an OAI22x1, an XOR2x1
and two scan flops. 45 groups stand on a grid over the die and 12 at retirement, on either side of
the register file column, from the first placement. The other 12 ring the two merges, placed after
the full global placement around the cells of each merge's ``head_first`` net and its queue's
``head_valid`` and ``full`` registers. These 12 groups are SLVT, because they take over
``head_first`` in the first respin change (section 14.3), and the respin takes its cells on that
path from them. Spare flops
are scan flops on ungated clock leaves and in the scan chains. Spare inputs are tied to the group's
tie cell. The spares are fixed before the clock tree is built. doc/spare_cells.rst maps every group.

Respin changes
--------------

The respin carries the two changes below, each built from spares alone with no cell added or moved.

1. Each merge counts consecutive recirculation grants. A slot that goes to a new request or a
   write token, or stays idle, ends the run. After eight grants in a row the next slot goes to a
   new request if one is offered and the queue has room, else to the queue head as before.
   Waiting requests are already offered to both merges in the base, so the change alters only
   each merge's take-new condition. A twisted ring of four spare flops and a limit flop count the
   run. They have no reset, since a reset empties the queue and so ends the run. The change takes
   13 cells a pipe, 26 in all. For it the base keeps at least 140 ps of setup slack through each
   merge's ``head_first`` at 689 ps, which is 191 ps at 740 ps (section 14.3).
2. Target type 5 resolves at retirement as an exception with reason ``REASON_BLACKHOLE`` (4),
   instead of as a next hop. The pass end drives bit 2 of the status, which is constant in the
   base, from the target type. The change takes 5 cells a pipe, 10 in all.

The base keeps the nets that the changes connect to. Each merge holds the wire ``head_first``,
the queue head's claim on the slot, under ``keep`` and ``dont_touch``, so that no other reader of
``head_valid`` shares it, and keeps its ``head_pop`` output. The constant register
``end_status[2]`` stays, since synthesis keeps every register.

Each change is a patch to a copy of the RTL and a script on the routed base database. The patches,
the gates of each change with their connections, and the proof that the gates equal the patched
RTL are in eco/ (eco/README.rst). Every layer below M1 stays identical to the base, which a layer
XOR of the two GDS files shows.


Derived sizes and margins
=========================

Throughput
----------

Minimum-size frames at 800 Gb/s take 84 bytes on the wire each, or 1.19 G frames a second. At
1.35 GHz that is 0.88 requests a cycle. At an average of two passes a request the pipes must take
1.76 passes a cycle, against a capacity of two passes a cycle with two pipes. One pipe would give
at most 0.5 requests a cycle at two passes.

The spare capacity is only usable if no slot is lost. Admission of one request a cycle loses a slot
in every cycle in which both pipes are free and admits nothing while both recirculate, which gives
0.857 requests a cycle for half one-pass and half three-pass requests. Admission of two a cycle,
with the eight-entry ingress queue carrying requests across the cycles in which both pipes
recirculate, recovers those slots.

Queue depths
------------

The ingress queue has 8 entries. It fills while both pipes recirculate and drains two a cycle
after. The recirculation queue has 11 entries a pipe, sized for the first respin change. A loop
full of four-pass requests recirculates for about 75 cycles. Giving every ninth slot to a new
request parks a pass each time, and a write token takes one more slot.

The reference model (model/throughput.py) confirms the ingress depth and corrects the plan's ten
recirculation entries to 11. At both workload mixes it holds the throughput above 0.88 requests a
cycle with eight ingress entries (976 and 969 requests per thousand cycles). With four-pass
requests alone under the respin rule the queue peaks at ten, counting the pass that enters it in
every cycle of a full loop. A write token raised at the worst point of that burst (the model tries
every cycle from 0 to 499) raises the peak to 11. With ten entries the rule then waits up to three
slots for room, because rule 3 does not let the queue overflow, so the depth is 11. The peak
assumes the 25-cycle loop of section 3.3, which the four-pass latency in simulation confirms
(75 cycles for three recirculations).

Latency and reorder depth
-------------------------

A direct hit takes 28 cycles by the count of section 3.3, which leaves 12 cycles against the
specification's limit of 40. A four-pass request takes 28 + 3 x 25 = 103 cycles by the same count.
While a four-pass request waits to retire, the requests admitted behind it at one a cycle fill about
103 reorder entries, so the 128 entries cover it with 25 to spare and admission does not wait for
the reorder buffer.

Trie level timing
-----------------

The trie level is the critical stage. Its two cycles are budgeted below at SS. The macro's read
data appear after 240 ps, which is its 218 ps with the 10% derate applied to a typical-only view,
and its address setup is 55 ps in the same way. The sign-off applies that derate in place of the
5% OCV on those cells (constraints/gelada_rru.sdc sets 0.90 and 1.10 on them), so a timed read
shows 240 ps. The budget still holds 5% OCV on the read, as margin against views that are typical
only. The clock OCV rows take 5% of about 200 ps of branch on each side that the launch and capture
clocks do not share. Figures that rest on the memory views are estimates, as the sign-off notes on
every path through a macro.

=======  =======================================================  ===========
Cycle    Work                                                     Budget (ps)
=======  =======================================================  ===========
Read     macro clock to read data (estimate)                      240
Read     5% OCV on the macro read (estimate)                      12
Read     clock OCV on unshared branches (estimate)                about 20
Read     skip-length select of the key window, skip compare,      about 418
         running population counts of both bitmaps (estimate)
Read     node register setup                                      about 25
Read     uncertainty                                              25
Decode   node register clock to output                            about 75
Decode   5% OCV on the register's clock to output                 about 4
Decode   clock OCV on unshared branches (estimate)                about 20
Decode   child select, base add, hop of about 30 um (estimate)    about 561
Decode   macro address setup (estimate)                           55
Decode   uncertainty                                              25
=======  =======================================================  ===========

The 68-bit key window (64 skip bits and 4 stride bits) is taken from the destination at the
position the context carries, while the macro reads. The select after the memory is therefore only
the skip-length select within the window. The decode cycle keeps the child select, the base add and
the wire to the next macro's address pins, which are the SRAM's input latch. The 75 ps clock to
output is that of an SLVT scan flop (SDFHx1), and an LVT node register takes about 9 ps more from
the decode cycle. Placed timing is reported for each trie level (runs/).

Other margins
-------------

The merge decision takes one cycle, about twelve gates with its select fanout. For the first
respin change the layout keeps at least 140 ps of setup slack through each merge's ``head_first``
at 689 ps, or 191 ps at 740 ps (section 14.3). Stage-to-stage context bits have about 27 ps of
hold margin at FF, so hold buffers are budgeted in the area. LVT is the base flavour. SLVT serves
the critical paths (the trie decode and the merge select) up to 32% of the cells, and RVT takes the
paths with slack.


1.45 GHz speed grade
====================

Grades
------

The block serves two speed grades, 1.35 GHz (740 ps at SS) and 1.45 GHz (689 ps at SS), from one
layout. The constraints take the Tcl variable ``speed_grade`` (1350 or 1450), and the layout closes
against 1450. Each configuration is signed off at 740 ps against signoff/gelada_rru.limits.toml and
at 689 ps against signoff/gelada_rru_1450.limits.toml, the latter by signoff/gelada_rru_1450.toml,
signoff/gelada_rru_respin1_1450.toml and signoff/gelada_rru_respin_1450.toml. The two grades are
compared below.

==========================================  ==========================  ==========================
Item                                        1.35 GHz                    1.45 GHz
==========================================  ==========================  ==========================
clk period, func mode, SS                   740 ps                      689 ps
Crossings and asynchronous inputs           740 ps                      689 ps
(maximum delay)
Macro power of the IR estimate,             2.5 / 1.5 mW                2.69 / 1.62 mW
256x128 / other macros
Port budgets, request / result /            300 / 370 / 330 ps,         the same
exception, APB                              4.5 ns
Uncertainty, setup / hold, OCV              25 / 10 ps, 5%              the same
Corners                                     SS, TT, FF                  the same
pclk and scan shift clock                   100 MHz                     the same
Clock insertion / skew                      380 / 60 ps at most         the same
SLVT share                                  32% of cells at most        the same
Static IR drop                              3% per rail at most         the same
Outline and pins                            section 8                   the same
Direct hit / four-pass request              40 cycles / 128 reorder     the same
                                            entries
Throughput at two passes a request          880 per 1,000 cycles        the same
==========================================  ==========================  ==========================

The 1.45 GHz macro figures are those of 1.35 GHz scaled by 740/689 and rounded up. The cycle counts
do not change. At 1.45 GHz the line rate of section 13.1 needs 0.82 requests a cycle.

Trie level timing at 689 ps
---------------------------

The macro read, the address setup, the uncertainty and the OCV terms do not scale with the
period, so the whole 51 ps comes out of the logic of each cycle. The two cycles of section 13.4 are
budgeted below for each grade at SS, in ps, with the OCV terms of that section. The terms of each
cycle add up to the period. Every figure that rests on the memory views is an estimate, and so is
the logic left in each cycle.

=======  =======================================================  ==========  ==========
Cycle    Work                                                     740 ps      689 ps
=======  =======================================================  ==========  ==========
Read     macro clock to read data (estimate)                      240         240
Read     5% OCV on the macro read (estimate)                      12          12
Read     clock OCV on unshared branches (estimate)                about 20    about 20
Read     skip-length select of the key window, skip compare,      about 418   about 367
         running population counts of both bitmaps (estimate)
Read     node register setup                                      about 25    about 25
Read     uncertainty                                              25          25
Decode   node register clock to output                            about 75    about 75
Decode   5% OCV on the register's clock to output                 about 4     about 4
Decode   clock OCV on unshared branches (estimate)                about 20    about 20
Decode   child select, base add, hop of about 30 um (estimate)    about 561   about 510
Decode   macro address setup (estimate)                           55          55
Decode   uncertainty                                              25          25
=======  =======================================================  ==========  ==========

No pipeline stage is added. A stage on every trie level would add eight cycles to each pass, so a
recirculation would take 33 cycles and a four-pass request 103 + 32 = 135 by the count of section
13.3, more than the 128 reorder entries. The 51 ps is found within each level's two cycles instead,
by the flavour and size of the cells on the critical paths, the hop between macros and the
placement of each level's decode logic. SLVT is 7.5% of the cells on release 1.2
(runs/signoff_8.rst) against the 32% allowed. The worst setup path of release 1.2, from level 7
into the address of level 8 in pipe 1, has +27.7 ps at 740 ps and would miss by about 23 ps at
689 ps (estimate, since it ends at a macro's address pins).

The memories' clock lead keeps the rule of section 9. It moves time between a macro's read cycle
and the decode cycle that drives its address, and makes no time along the walk.

Merge timing at 689 ps
----------------------

The merge decision keeps its single cycle. The first respin change drives each merge's
``head_first`` from a spare scan flop (SDFHx1, with a QN output only) and spare gates, in place of
the base's SLVT ``head_valid`` register. With LVT spares on release 1.2 this cost up to 132 ps
through pipe 0's ``head_first`` (runs/respin_5.rst), and 104 ps with its gates placed by their own
hooks (runs/respin_trial_3.rst). The cost is in cell and wire delay and does not shrink with the
period.

The base therefore keeps at least 140 ps of setup slack at SS through each merge's ``head_first``
at 689 ps, which is 191 ps at 740 ps. Release 1.2 keeps at least 170.4 ps at 740 ps, so about
119 ps at 689 ps. The reserve is a constraint of the layout mode alone (``sdc_mode`` layout in
constraints/gelada_rru.sdc), which closes against 689 ps and holds every path through the net to
the period less 140 ps. No sign-off mode of either grade or of the respins carries it, because a
respin spends the reserve by design. The 191 ps at 740 ps follows from it and is not constrained.

The 12 spare groups beside the merges are SLVT (flow/spare_cells.tcl). They keep the kinds that the
change's gate files name (SDFHx1, AOI22x1 and OAI22x1), so the patches and their proofs are
unchanged. By the kit's Liberty tables at SS, SLVT saves 16.5 to 18.5 ps on the flop and 4.7 to
6.5 ps on each gate against LVT (estimate). The respin script places each takeover gate by its own
hooks, with its flop and the flop's loads beside it, and the limit flop then drives about 3.3 fF
(runs/respin_trial_3.rst). At 4 fF an SLVT SDFHx2 takes 64.0 ps from clock to QN against 67.5 ps
for the x1. A larger flop would need new gate files and proofs for 3 to 4 ps, so the x1 stays.

Port paths
----------

The block's share of a port path is the period less the port budget and the 25 ps setup
uncertainty. The clock OCV of the port register's branch and the register's offset from the mean
clock arrival lie inside the timed path, which the sign-off times with propagated clocks, so the
share does not hold them. The shares of the two grades are given below in ps.

=====================  ==========  ==========  ==========
Ports                  Budget      740 ps      689 ps
=====================  ==========  ==========  ==========
Request (s_req_*)      300         415         364
Result (m_res_*)       370         345         294
Exception (m_exc_*)    330         385         334
APB (p*), pclk 10 ns   4,500       5,475       5,475
=====================  ==========  ==========  ==========

The ready inputs ``m_res_tready`` and ``m_exc_tready`` feed the load of the output register and the
shift of the output queue in ``u_encap``. On release 1.2's layout at 689 ps the result ready reads
-4.4 ps and the exception ready +13.3 ps (to a clock gate enable of the output queue). On the first
layout closed at 689 ps, with synthesis and repair at 689 ps and no RTL change, they read +6.5 and
+19.6 ps (to ``u_encap.filled[1]``). The RTL is therefore unchanged, and the cycle behaviour of both
streams at the ports (doc/interface.rst, section 3) stays as given there.

Power and IR drop
-----------------

Power is simulated at the signed-off period, so all dynamic power scales with frequency, not only
the macro figures of the IR estimate. The IR run takes each macro at the locked figure of its grade,
2.5 mW for a fakeram_256x128 and 1.5 mW for the other macros at 1.35 GHz
(signoff/gelada_rru.limits.toml), and 2.69 and 1.62 mW at 1.45 GHz
(signoff/gelada_rru_1450.limits.toml). The standard cells draw the power of the workload run.

The table below gives release 1.2 at 740 ps (runs/signoff_8.rst) and the same layout taken to
689 ps before any change. The 689 ps column scales the dynamic power by 740/689, takes the
1.45 GHz per-macro figures in place of the 1.35 GHz ones, holds the 3.3 mW of leakage and scales the
drop with the power.

==================================  =============  ===================
Figure                              740 ps         689 ps
==================================  =============  ===================
Power, TT on the workload (mW)      225.0          about 241.6
Of it, the macros (mW)              163.7          about 176.0
IR drop, VDD / VSS (%)              2.79 / 2.63    about 3.00 / 2.82
==================================  =============  ===================

The sign-off's power and IR groups with signoff/gelada_rru_1450.toml read 241.33 mW and a drop of
2.99% on VDD and 2.83% on VSS for the same layout at 689 ps.

The grid of section 10 is strengthened where the drop map peaks, not by a change of strap pitch
over the whole die, so that the drop stays at or below about 2.9% per rail at 689 ps. The margin
below the 3% limit leaves room for the cells that timing closure upsizes. The grid serves both
grades, and the respins keep it. Measured figures of each release at both periods are given in the
run record of its sign-off (runs/) and in the README.
