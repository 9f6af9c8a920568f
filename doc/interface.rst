====================
Gelada-RRU Interface
====================

.. sectnum::
   :suffix: .

Ports
=====

Signal list
-----------

The ports of ``gelada_rru`` are listed below. Directions are seen from the block. There are no
other ports.

==================  ===  =====  ========  ==========================================================
Port                Dir  Width  Clock     Description
==================  ===  =====  ========  ==========================================================
clk                 in   1      (clock)   core clock, 1.35 GHz
rst_n               in   1      async     core reset, active low, synchronized to clk
s_req_tvalid        in   1      clk       request valid
s_req_tready        out  1      clk       request ready
s_req_tdata         in   192    clk       request word
m_res_tvalid        out  1      clk       result valid
m_res_tready        in   1      clk       result ready
m_res_tdata         out  256    clk       result word
m_exc_tvalid        out  1      clk       exception valid
m_exc_tready        in   1      clk       exception ready
m_exc_tdata         out  64     clk       exception word
pclk                in   1      (clock)   APB clock, 100 MHz, asynchronous to clk
presetn             in   1      async     APB reset, active low, synchronized to pclk
psel                in   1      pclk      APB select
penable             in   1      pclk      APB enable
pwrite              in   1      pclk      APB write
paddr               in   16     pclk      APB byte address
pwdata              in   32     pclk      APB write data
pstrb               in   4      pclk      APB write strobes, one per byte
prdata              out  32     pclk      APB read data
pready              out  1      pclk      APB ready, low during wait states
pslverr             out  1      pclk      APB error
test_mode           in   1      static    1 in test, blocks both reset inputs
scan_en             in   1      clk/pclk  scan shift enable, also the clock gates' test enable
scan_in             in   16     clk/pclk  scan chain inputs, bits 0 to 14 on clk, bit 15 on pclk
scan_out            out  16     clk/pclk  scan chain outputs, tied low in the RTL
==================  ===  =====  ========  ==========================================================

A scan chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]`` once the chains are stitched during
layout. In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are held low. ``scan_out[i]``
then follows the last flop of chain ``i``, which has no reset, so it is defined only while shifting.

Port timing
-----------

Port budgets are given below as the external delay at each port, counted from the mean clock
arrival at the registers. Minimum delays are 0 on every port. Clocks are driven by
``BUFx4_ASAP7_75t_L`` and every other input by ``BUFx2_ASAP7_75t_L``.

===========================  =====  ===========  =========
Ports                        Mode   Delay (ps)   Load (fF)
===========================  =====  ===========  =========
s_req_*                      func   300          3
m_res_*                      func   370          10
m_exc_*                      func   330          10
APB (p*)                     func   4,500        5
rst_n, test_mode, scan_*     func   300          5
every port                   shift  4,000        as above
===========================  =====  ===========  =========


Word formats
============

Request word
------------

The request word on ``s_req_tdata`` has the fields below.

=========  ===========  ==============================================================
Bits       Field        Description
=========  ===========  ==============================================================
[191:185]  reserved     ignored
[184:169]  handle       packet handle, returned in the output word
[168]      v6           1 for an IPv6 destination, 0 for IPv4
[167:160]  table        route table of the first pass
[159:128]  flow_tag     flow tag, returned in the output word
[127:0]    dest         destination, IPv4 in [31:0] with [127:32] ignored
=========  ===========  ==============================================================

Result word
-----------

The result word on ``m_res_tdata`` has the fields below. Reserved bits are 0.

=========  ===========  ==============================================================
Bits       Field        Description
=========  ===========  ==============================================================
[255:240]  reserved
[239:224]  handle       from the request
[223:192]  flow_tag     from the request
[191:190]  reserved
[189:187]  passes       passes taken, 1 to 4
[186:184]  ttype        type of the final target, 0 or 4 to 7
[183:176]  table        table of the last pass
[175:168]  encap_index  encapsulation index of the final target
[167:128]  next_hop     next-hop fields of the final target
[127:0]    encap        encapsulation entry at encap_index
=========  ===========  ==============================================================

Exception word
--------------

The exception word on ``m_exc_tdata`` has the fields below. Bit 63 is 0.

=========  ===========  ==============================================================
Bits       Field        Description
=========  ===========  ==============================================================
[63]       reserved
[62:60]    passes       passes taken, 1 to 4
[59:52]    table        table of the last pass
[51:48]    reason       reason code
[47:16]    flow_tag     from the request
[15:0]     handle       from the request
=========  ===========  ==============================================================

The reason codes are listed below. ``passes`` counts the pass in which the reason was found.

====  ===========  ======================================================================
Code  Name         Cause
====  ===========  ======================================================================
1     NO_ROUTE     no prefix matched and no default, or the target entry is not valid
2     PASS_LIMIT   pass 4 ended on a peering, transit-gateway or endpoint target
3     REVISIT      the next table is the table of this pass or of an earlier one
4     BLACKHOLE    target type 5 (respin only, a next hop in the base)
====  ===========  ======================================================================

The lookup and the contents of the table entries are specified in doc/specification.rst, sections
4 to 6.


AXI4-Stream behaviour
=====================

Request stream
--------------

A request is transferred at a rising edge of ``clk`` at which ``s_req_tvalid`` and ``s_req_tready``
are both high. The block takes at most one request a cycle. ``s_req_tready`` is driven from
registers and does not depend on ``s_req_tvalid``. It is high while the core is out of reset and the
ingress queue has room, and it can be high before ``s_req_tvalid`` rises.

Output streams
--------------

Each accepted request produces one output word, a result word on ``m_res`` for a next hop or an
exception word on ``m_exc``, unless a core reset discards it. The words leave in the order in which
the requests were accepted, counted across both streams. At most one of ``m_res_tvalid`` and
``m_exc_tvalid`` is high in any cycle, and the next word is presented only after the previous one
has been transferred. One word can leave each cycle.

Once ``m_res_tvalid`` or ``m_exc_tvalid`` is high, it stays high and its data stay stable until the
transfer. The only exception is a core reset, which lowers it and discards the word.

Back-pressure
-------------

A low ``tready`` on the stream of the oldest word holds retirement, so it also holds the other
stream. The pipes keep running, and finished requests wait in the 128-entry reorder buffer. When
every entry is in use, admission stops, the eight-entry ingress queue fills and ``s_req_tready``
falls. No word is dropped or repeated under back-pressure. An encapsulation write waits for
retirement, so its APB access does not end while the output holds back the request it waits for.

Latency and throughput
----------------------

Latency is counted in ``clk`` cycles from the edge that transfers a request to the edge that
transfers its output word, with the output always ready and no other traffic. It is at most 40
cycles for a request that ends in its first pass and at most 128 cycles for a four-pass request.

With requests always offered and both outputs always ready, the block accepts at least 880 requests
per 1,000 cycles when the passes average two and the requests of a mix come in random order. The
two reference mixes are half one-pass and half three-pass requests, and two thirds one-pass and one
third four-pass requests.


APB
===

Accesses
--------

The APB port is an APB4 slave on ``pclk``. Every register lives in the core domain, so each access
crosses to ``clk`` and back, and ``pready`` stays low for a number of wait states that depends on
the phase of the clocks and, for ``WCMD``, on traffic. A testbench must accept any number of wait
states. ``paddr[1:0]`` is ignored. ``prdata`` is valid in the cycle in which ``pready`` is high for a
read without error. It is not defined when ``pslverr`` is 1.

The block does not need the setup phase. Every cycle in which ``psel`` and ``penable`` are both high
belongs to an access, except the cycle in which ``pready`` is high, which ends it. An access phase
with no setup phase before it, with ``psel`` and ``penable`` rising together, is therefore performed
like any other access and ends with the same ``prdata`` and ``pslverr``. The same holds when
``psel`` and ``penable`` stay high after ``pready``, and the next cycle then begins a new access
with the values on the bus. ``paddr``, ``pwrite``, ``pwdata`` and ``pstrb`` must be stable from the
first cycle of the access phase until ``pready`` is high.

``pclk`` may stop between accesses, after the edge that ends one access and before the next one
begins. The block then keeps its traffic, counters and tables as with ``pclk`` running, also across
a core reset.

Register map
------------

The registers are listed below. They are 32 bits wide at byte addresses. Writes to ``WDATA0`` to
``WDATA3`` and ``WCMD`` update only the bytes whose ``pstrb`` bit is set.

=======  ==========  ======  ===========  ====================================================
Address  Name        Access  Reset value  Contents
=======  ==========  ======  ===========  ====================================================
0x000    ID          RO      0x5252_0100  block identifier
0x004    PARAM       RO      0x0048_8002  [3:0] NUM_PIPES (2), [15:8] reorder entries (128),
                                          [19:16] trie levels (8), [23:20] pass limit (4),
                                          other bits 0
0x010    WDATA0      RW      0            table write data [31:0]
0x014    WDATA1      RW      0            table write data [63:32]
0x018    WDATA2      RW      0            table write data [95:64]
0x01C    WDATA3      RW      0            table write data [127:96]
0x020    WCMD        RW      0            [7:0] address, [11:8] memory, [31:12] read as 0.
                                          A write issues a table write.
0x030    CNT_REQ     RO      0            requests transferred on s_req
0x034    CNT_RES     RO      0            words transferred on m_res
0x038    CNT_EXC     RO      0            words transferred on m_exc
0x03C    CNT_RECIRC  RO      0            passes recirculated, both pipes
=======  ==========  ======  ===========  ====================================================

With ``NUM_PIPES`` = 1, ``PARAM`` reads 0x0048_8001. The counters are 32 bits and wrap. Core reset
returns every register to its reset value. An APB reset does not change them.

Table writes
------------

Software writes a table entry by writing its data to ``WDATA0`` to ``WDATA3`` and then its memory and
address to ``WCMD``. The data registers keep their values, so only the words that change need to be
written again. A write to ``WCMD`` issues the table write with the register value after the
update, whatever ``pstrb`` holds. The memory codes are given below.

========  =================  ==========  ===========================================
Memory    Target             Data used   End of the WCMD access
========  =================  ==========  ===========================================
0         root               [63:0]      the write token has entered every pipe
1 to 8    trie level 1 to 8  [127:0]     the write token has entered every pipe
9         target             [63:0]      the write token has entered every pipe
10        encapsulation      [127:0]     the encapsulation memory has been written
11 to 15  none                           at once, with pslverr
========  =================  ==========  ===========================================

The write token of memories 0 to 9 enters both pipes in one cycle and writes its memory up to 21
``clk`` cycles later, when it reaches that stage. It waits to enter while a recirculation queue is
full. The entry formats are given in doc/specification.rst, section 4.

Errors
------

An access ends with ``pslverr`` = 1 in the cases below. In every other case ``pslverr`` is 0 and
the access has taken effect.

==========================================================  ==========================================
Case                                                        Effect
==========================================================  ==========================================
Address outside the map                                     none
Write to ID, PARAM or a counter                             none
Write to WCMD with memory 11 to 15                          none, WCMD keeps its value
Access that begins while the core is in reset              none
Access in progress when the core enters reset               only if the core performed it before
                                                            entering reset
Access that begins just after a core reset (see First       none
transfer after a reset)
==========================================================  ==========================================


Contention
==========

This section gives the outcome wherever requests meet on one address or resource, or says that the
order is free.

Table writes against lookups
----------------------------

A write token of memories 0 to 9 takes one slot in every pipe in the same cycle. A pass that
enters its merge before the token reads the old entry at every memory, and a pass that enters after
it reads the new entry. Each pass therefore sees one version of the tables throughout, and both
replicas change at the same point. The passes of one request may see different versions. Once a
pass has seen the new version, every later pass of the request sees it too. At the ports this gives
the following outcomes.

- A request transferred on ``s_req`` after the ``WCMD`` access has ended sees the new entry in every
  pass.
- A request whose output word was transferred before the ``WCMD`` access began saw the old entry.
- A request in flight during the access, recirculated passes included, may see either version in
  each pass within the rule above. Which one it sees is free.

Two table writes take effect in the order of their APB accesses, because an access ends only after
its token has entered the pipes.

Encapsulation writes against retirement
---------------------------------------

An encapsulation write records the newest request admitted when the command reaches the core. Every
request up to that one reads the old entry and every later request reads the new one, whatever the
order in which their passes end. The write takes one retirement cycle, which may show as a gap of
one cycle in the output. At the ports this gives the following outcomes.

- A request transferred on ``s_req`` after the ``WCMD`` access has ended reads the new entry.
- A request whose result word was transferred before the ``WCMD`` access began read the old entry.
- Among the requests in flight, the ones that read the new entry follow all the ones that read the
  old entry, in request order. Where the boundary falls is free.

Continuous traffic does not delay the write by more than the time the recorded request takes to
retire. With the output stalled, the four oldest words not yet transferred (the presented word and
three in the output queue) have made the encapsulation read, and a write whose recorded request is
one of them is made at once. The version of a target's ``encap_index`` follows the token order
above, independently of the version of the encapsulation entry.

Admissions and pass ends in one cycle
-------------------------------------

Two requests admitted in one cycle go one to each pipe, the older to pipe 0.
Each pipe has a context memory, so the two writes do not share a port. Two requests that finish
in one cycle write the result memories of their pipes and set two different reorder valid bits.
If both recirculate, ``CNT_RECIRC`` rises by two in that cycle. The order in which requests finish
does not show at the ports, because retirement follows request order.

Retirement against a result write
---------------------------------

Retirement reads a result entry only from the cycle after its valid bit was set, so it does not read
an address in the cycle in which that address is written. A sequence number freed by retirement
can be taken by a new request at once. Every output word carries the fields of its request.

Counters read while they count
------------------------------

A counter read returns the count at one ``clk`` cycle during the access, with all 32 bits from that
cycle. The value lies between the counts at the start and at the end of the access.
``CNT_REQ`` rises by one for each ``s_req`` transfer, ``CNT_RES`` and ``CNT_EXC`` by one for each
transfer on their stream, and ``CNT_RECIRC`` by one for each recirculated pass (up to two a cycle).

Core reset alone
----------------

``rst_n`` must stay low for at least two ``clk`` cycles with ``clk`` running. The core enters reset
two ``clk`` edges after ``rst_n`` falls, and ``s_req_tready``, ``m_res_tvalid`` and ``m_exc_tvalid``
fall at that edge. ``s_req_tready`` rises again at the fourth ``clk`` edge after ``rst_n`` rises,
because its register loads 1 only at the edge after the reset tree releases (two synchronizer stages
and the reset tree take three edges). ``m_res_tvalid`` and ``m_exc_tvalid`` rise again only with
the first output word after the reset. A core reset in mid-traffic has the outcomes below.

- Every request transferred before the reset whose output word has not been transferred is
  discarded and produces no word. A word being presented is withdrawn.
- The first output word after the reset belongs to the first request transferred after it.
- SRAM contents are kept. A write token in flight is applied to both replicas or to neither. A
  ``WCMD`` access of memories 0 to 9 that ended less than 21 ``clk`` cycles before the core entered
  reset may therefore not have been applied.
- ``WDATA0`` to ``WDATA3`` and ``WCMD`` return to 0 and the counters clear.
- An APB access that begins while the core is in reset ends with ``pslverr`` and has no effect.
  An access in progress when the core enters reset ends with ``pslverr`` and has taken effect only
  if the core performed it before entering reset. No access is performed on the registers as reset,
  and an encapsulation write that had not been made is not made. An access counts as in progress
  until the core's acknowledge has fallen again, at or before the ``clk`` edge at which the core
  enters reset, which is at most four ``pclk`` cycles before ``pready``. While the APB side sees
  the core in reset, an access ends at once.

Software repeats the table writes that ended with an error or shortly before the reset.

APB reset alone
---------------

``presetn`` must stay low for at least two ``pclk`` cycles with ``pclk`` running. ``pready`` is low
from the second ``pclk`` edge after ``presetn`` falls until the APB side leaves reset, three ``pclk``
edges after it rises. An APB reset in mid-traffic has the outcomes below.

- Requests, results and exceptions continue without change. Registers, counters and tables keep
  their values, and the counters keep counting.
- An access in progress is abandoned. A waiting encapsulation write or a write token not yet issued
  is dropped by the core, while an access the core had already performed stays performed. The
  access may therefore or may not have taken effect.
- The APB side then keeps ``req`` low for at least two ``pclk`` cycles and until it sees ``ack``
  low, so the next access cannot take an acknowledge meant for the abandoned one.

First transfer after a reset
----------------------------

The first transfer after each reset has the outcomes below.

- After a core reset, a request held on ``s_req`` from the first cycle after ``rst_n`` rises is
  transferred when ``s_req_tready`` rises and is processed normally.
- After a core reset, an APB access that begins within four ``pclk`` cycles and four ``clk``
  cycles after the core leaves reset may end with ``pslverr`` and no effect, because the APB
  side's copy of the core reset lags and the core refuses every request until the APB side has
  taken its notice of the reset. If the core entered the reset less than eight ``pclk`` cycles and
  eight ``clk`` cycles after leaving an earlier one, the notice of the earlier one may still be on
  its way, and the figure is eight ``pclk`` cycles and eight ``clk`` cycles. A later access is
  performed normally. With ``pclk`` stopped, the ``pclk`` cycles count from its restart.
- After a core reset shorter than a ``pclk`` period, the access that follows one cut by the reset is
  performed normally, even when it begins in the first ``pclk`` cycle after the cut access ended.
- After an APB reset, an access that begins in the first ``pclk`` cycle after ``presetn`` rises is
  held with ``pready`` low until the APB side has left reset and the handshake has settled. It is
  then performed normally, unless a core reset meets the APB reset, that is unless the core is in
  reset at any time from eight ``pclk`` cycles and eight ``clk`` cycles before ``presetn`` falls
  until the APB side leaves reset. An access that begins from the fall of ``presetn`` until eight
  ``pclk`` cycles and twelve ``clk`` cycles after the APB side leaves reset may then end with
  ``pslverr`` and no effect, and one that begins while the core is in reset does, like any access
  that begins in a core reset.

Order left free
---------------

The following are free and must not be relied on: which pipe serves a request, the order in which
requests finish inside the block, the number of APB wait states, the cycle in which
``s_req_tready`` falls under back-pressure, the table version that each pass of a request in flight
sees within the rules above, and whether an access cut by a reset took effect.
