==================================================================
Run crossing_2: APB accesses that meet two core resets or both resets
==================================================================

Two sequences of resets still let an APB access that began during or before the latest core reset
be performed on the registers as reset, with ``pslverr`` 0. Both came from the notice of
release 1.5 (runs/crossing_1.rst, third mend). The core cleared its notice at any cycle out of
reset at which it saw the pclk side's taken flag high with no request open, whenever that flag had
been raised. The simulator runs below use seed 1 at 740 ps and 10 ns, on the RTL of 565cbbf and on
the mended RTL of 8a4513a, each with the testbench of 1ece749.

Faults
======

* A flag raised for a first core reset was still high when a second one came. The core cleared
  the second notice at its first cycle out of reset, before the pclk side could have seen it, and
  a WDATA2 write or a WCMD of memory 9 whose access phase began in the second reset, or just
  before it, was performed after it.
* A flag raised while the core was in reset cleared the notice as the core left reset. An access
  that began in between, held by an APB reset that ended inside the core reset, was stopped only by
  the pclk side's copy of the core reset, which had fallen again by the time the APB side left
  reset. The WCMD was then performed with ``WDATA`` as reset, and the target became not valid.

Mend
====

The notice is now a level that the core inverts and the pclk side copies into its taken flag. The
core inverts it only while it equals the flag as seen in clk, so every take of the new value is
made after the inversion. After a reset the core inverts it out of reset, and only the take of
that value ends the refusal. The pclk side takes whenever the notice it sees differs from its
flag, also during an access, whose request then reaches the core before the flag, but not while an
access waits to start.

An APB reset clears the flag. The pclk side first raises a restart, which the core echoes while it
holds the notice at zero, and it takes nothing until the echo has fallen. The restart also gives
the notice and the flag their first values. The crossing has four more flops (``u_apb.restart``,
``u_cfg.restart_echo``, ``u_cfg.pending`` and ``u_cfg.fresh``) and two more synchronizers. The
restart and its echo are added to the sign-off configurations' synchroniser crossing.

The interface keeps four pclk cycles and four clk cycles as the window after a core reset in which
an access may be refused. The notice of a reset that follows an earlier one within eight pclk and
eight clk cycles waits for the earlier notice's take, so such a reset has a window of eight pclk
and eight clk cycles. When a core reset meets an APB reset, an access that begins from the fall of
``presetn`` until eight pclk cycles and twelve clk cycles after the APB side leaves reset may be
refused, because the restart must complete first. These figures come from the synchronizer
latencies counted with one cycle of metastability on each crossing.

Runs
====

``core_reset_pair`` makes a first core reset of two clk cycles to two pclk periods, met in half the
trials by an ID read, then a WDATA2 write or a WCMD of memory 9 whose access phase begins zero to
ten pclk cycles after the core left it, with a second reset of two to six clk cycles falling from
10 ns before that access phase to 5 ns after it. ``apb_reset_in_core_reset`` puts an APB reset of
three pclk periods inside a core reset, with ``rst_n`` rising from 10 ns before ``presetn`` rises to
40 ns after in steps of 0.3 ns, and a WDATA2 write or a WCMD of memory 9 beginning in the first
pclk cycle after ``presetn`` rises. Each access is followed by read-backs of WDATA2 and WCMD and a
lookup of the target, and each trial ends with a WDATA3 write that begins just after the refusal
window, which must be performed. In the outcome strings ``e`` is ``pslverr`` with no effect, ``p``
an access performed, and upper case a fault.

::

    565cbbf   core_reset_pair, WDATA2 ...: ppeeppepepppeeppepppppeeWpeWWeppeeWpeWeWeWeeWeepepppeePPePeeePeePPePePePeePPePWWeP
              core_reset_pair, WCMD 9 ...: pepppppeeppepppppeeppeWppeWeepWeWpWeeeWWeeWWWepeeppepeeePeePPePePePeePPePePePeePPe
              apb_reset_in_core_reset ...: ppppppppppppppppppppppppppppppppppppppppppppppPPPPPPPPPPPPPPPPPPPPP...
              BENCH FAIL (42 and 31 errors)
    8a4513a   core_reset_pair, WDATA2 ...: eeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeee
              core_reset_pair, WCMD 9 ...: eeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeee
              apb_reset_in_core_reset ...: eeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeeee...
              WDATA3 writes after the refusal window: all p
              BENCH PASS (0 errors)

A failing line of each run on 565cbbf::

    ERROR 33014.360 ns: WDATA2 write 21.49 ns after the core left a reset of 15.44 ns, second reset
      of 6 clk cycles falling -5.560 ns from the access phase, ... ended ... with pslverr 1 and its effect
    ERROR 38693.860 ns: WCMD of memory 9 after an APB reset, rst_n rising 4.100 ns from presetn,
      access phase at 37891.137 ns, ended at 38011.137 ns with pslverr 0 and its effect

On the mended RTL every access that met the second reset, and every access after the APB reset in
the second run, ended with ``pslverr`` and no effect, as the windows above allow. The eleven runs of
the sign-off list pass on the simulator. The sign-off list takes ``core_reset_pair`` with
``short_core_reset`` and ``apb_reset_in_core_reset`` with ``apb_reset``, because
``pairs_and_crossing`` is already the longest gate-level run (506 s of 1,702 in runs/release_7.rst).

Layout
======

The first layout of the mended RTL met the base at both grades, but respin1 missed 689 ps by
59.4 ps through pipe 0's ``head_pop``. Synthesis had driven that net from an AND3x1, and the grant
limit's six spare-gate inputs and their wire double its load (19 pins, 33 fF, 356 ps of slew,
188 ps through the gate). The floorplan step now gives both ``head_pop`` drivers the four-times
cell of their kind and holds them against repair. On that layout the ECO's hold branch step also
chose the input of a held port buffer and stopped, so it now leaves held cells out. Slacks from
``signoff run --only slack`` on the working build, in ps:

=======================  ==============  ==============  ==============
Layout                   Base, 740 ps    Base, 689 ps    respin1, 689 ps
=======================  ==============  ==============  ==============
First, 8a4513a RTL       +67.0           +16.0           -59.4
With 0f65acc             +70.6           +19.6           +19.1
=======================  ==============  ==============  ==============

respin reads +19.3 ps at 689 ps on the second layout. Through ``head_first`` at 689 ps the base
keeps +181.7 / +186.7 ps (pipe 0 / pipe 1) and the respin revisions +79.5 ps and more
(scripts/respin_slack.tcl on the same runs' databases). The release sign-off of this layout is
runs/release_8.rst.

Not run
=======

The runs use clk faster than pclk. No formal proof of the handshake was made; the windows above
are derived, and the runs check only that the first write after the four-cycle window is
performed. The runs have these limits:

* An access phase that begins within one clk period of a reset's entry or exit may end either
  way, so the second fault's own example, whose access phase begins 0.1 ns before the core leaves
  reset, is accepted. The run fails at every point further inside the reset.
* The trial access always begins inside a window, so the window is checked only by the WDATA3
  write that follows.
* In the sign-off bench, which has no response watch, an access counts as open at a reset from
  bounds taken from the two-flop synchronizers, which can only accept more.
* The rule that the access after one cut by a reset shorter than a pclk period is performed is
  not checked by these runs, and a write token dropped by a reset just after a WCMD counts as no
  effect.
