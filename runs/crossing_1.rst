====================================================================
Run crossing_1: trie key position and APB accesses that meet a reset
====================================================================

Three faults of the RTL of cb9cf83 were mended, each with a bench run that fails before the mend
and passes after it. All runs below are simulator runs of the top-level testbench with seed 1 at
740 ps, on the RTL of cb9cf83 and on the mended RTL, whose figures are given under the commit that
holds the mend.

Trie level at key position 256
==============================

``rru_trie_level`` kept the key position in eight bits (``pos_next = a_pos + skip_len + stride``),
so a level that starts at key bit 256 or above cut its window at the wrapped position and read key
bits again, where the specification reads zeros. A level can start as far as 127 + 7 x 68 = 603.
The position now stops once it passes 127, where the window reads zeros at any position, so it
stays within 0 to 195 in its eight bits. The reference model raised an error in strict mode for a
position past 128 and now reads zeros there.

Run ``trie_depth`` looks up an IPv4 table whose fourth level starts at bit 256, an IPv6 table
whose last level starts at 256 and an IPv6 table with all eight levels, the last at 603, each with
a control lookup whose key bits are zeros anyway.

::

    cb9cf83   ERROR ... word 0 (case request -1) differs from expected     (3 errors, next hop 0xDEF)
    mended    BENCH PASS, 6 requests

APB accesses that meet a core reset
===================================

``rru_cfg`` answered with an error only a request that was high in its first cycle out of reset.
A request that reached it later was performed on ``WDATA`` and ``WCMD`` as reset, and the APB side
learned of the reset only through a two-flop copy that a reset shorter than a pclk period can
miss. When the copy did assert, the access ended with ``pslverr`` whether or not the core had
performed it.

The first mend (5541913) ended an APB access only once the handshake was back to zero, refused
every request that the core could first see in reset or in the four clk cycles after it, and made
the answer an error when a reset met an open handshake. Run ``apb_reset_cut`` still failed on it,
with 98 entries written from cleared registers. The APB side samples ``psel`` and ``penable`` only
at pclk edges, so an access phase that begins just after an edge has its request raised one pclk
period later. A core reset shorter than that period, or the tail of a longer one, fits in between,
and the request then reaches the core after its four refusing cycles.

The second mend (b887ee6) took ``psel`` into clk through a synchronizer of its own and marked an
access on the bus that the APB side had not yet taken. It passed every run, but the sign-off of the
layout of f4fefd5 failed it: the path from ``psel`` into that synchronizer starts at the APB budget
of 4,500 ps, and the limits bound every crossing by one core period (``set_max_delay: 5.24 (at most
0.74)``), so no legal bound could be met.

The third mend keeps no port in the core's domain. Each core reset leaves a notice in the core,
which the APB side sees through a synchronizer and takes with a flag of its own between accesses,
or in the cycle that samples a new access, which it then starts one cycle later. Until the core
sees the flag with no request open, it answers every request with an error and performs nothing. An
access whose phase began in the pclk cycle that held a short reset is sampled and started before
the notice can be seen, so it is refused. The first mend's four refusing cycles and the second
mend's synchronizer of ``psel`` are gone.

Run ``apb_reset_cut`` makes WCMD accesses of memories 9 and 10 right after a WDATA write, without a
setup phase, with resets of two to six clk cycles at 34 offsets over the first two pclk cycles of
the access phase, and WDATA2, WCMD 9 and WCMD 10 accesses beginning at every nanosecond of resets of
10.4, 20.4 and 30.4 ns, each followed by a lookup or a read-back. In the outcome strings ``E`` is
``pslverr`` with no effect, ``e`` ``pslverr`` with the entry written from the data software wrote,
``Z`` an entry written from cleared registers and ``W`` a write made although it began in the reset.

::

    cb9cf83   WCMD of memory 9, rst_n low 2.5 ns from 0.45 ns into it: Z
              WDATA2 beginning 1.6 ns after rst_n fell for 10.4 ns: W
              WCMD of memory 9, rst_n low 2 cycles ... steps of 0.6 ns: ZZZZZZZZZZZZZZZZZZZZZZZZZZZZZEEEEE
    mended    WCMD of memory 9, rst_n low 2.5 ns from 0.45 ns into it: E
              WCMD of memory 9, rst_n low 2 cycles ... steps of 0.6 ns: EEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEE
              WCMD of memory 10, rst_n low 2 cycles ... steps of 0.6 ns: EEEEEEEEEEEEEEEEEEeeeeeeeeeeeeeeee
              WDATA2 beginning 0.3 ns after rst_n fell for 30.4 ns, in steps of 1.0 ns: EEEEEEEEEEEEEEEEEEEEEEEEEEEEEEEE

The ``e`` trials are encapsulation writes that the core had made before the reset, which end with
``pslverr`` and keep the written entry.

Response rewritten during a core reset
======================================

From the second cycle of a core reset ``rru_cfg`` was in state START with the request high, so it
answered every cycle and loaded 0 and an error into the response registers, and the reset cleared
the acknowledge, while the pclk side could be sampling them. The acknowledge, read data and error
now take no core reset and hold from the answer until the core sees the request fall, and the pclk
side takes them after it sees the acknowledge fall.

Run ``apb_response_hold`` makes 180 reads of all eleven registers with resets of 2.96 and 25.3 ns
from -2 to +60 ns into the access phase. A watch bound to ``rru_cfg_sync`` in the simulator's file
list fails the run if the acknowledge, read data or error change while the acknowledge and the
request are high (``!``). ``D`` is a wrong value, ``K`` an access cut by the reset that ended
without ``pslverr`` and ``a`` a read that the core completed before the reset.

::

    cb9cf83   reads with rst_n low 2.96 ns ...: EKDDDDDDDDDEEEEEEEE!E!E!E!E!E!E!E! ... K!K!K!KKaaaaaaaaaaaa----
    mended    reads with rst_n low 2.96 ns ...: EEEEEEEEEEEEEEEEEEEE ... EEEaaaaaaEEEEEaaaaaaaaaaaaaaaaaa

On the first mend the watch was quiet but a WCMD read whose acknowledge fell at the clk edge at
which the core entered reset was judged cut. The interface counts such an access as ended, and the
run now reads the watch's record after that edge.

Runs and what was not run
=========================

The twelve sign-off runs (eleven existing ones and ``pairs_and_crossing``, which runs
``walk_pairs`` and the three new runs in turn) pass on the simulator with the third mend, also with
seeds 2 and 3 and at 689 ps for the reset runs. ``signoff run --only
lock,design,bench,coverage,mutants`` passed on the second mend (c783395) and was run again on the
third in the sign-off of the release. In the sign-off bench the watch is absent,
because a bench may not look inside the block, so there a read that ends without ``pslverr`` after
the reset began is counted, not judged. The runs use clk faster than pclk only, so the case of a
clk slower than half the pclk frequency, in which an access just after a reset may be refused, has
no run.
