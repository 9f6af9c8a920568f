===========================================================
Run equivalence_respin_1: routed respins against their RTL
===========================================================

The project's own proof that a respin's routed netlist equals its patched RTL
ended without an answer in respin_1, because the ten spare flops of the grant
limit hold the complement of their RTL registers under the spares' names. This
run tried that proof again in a new form, for the first change alone
(respin1) and for both changes (respin), on the routed respins built from the
base of df3b642.

Method
======

``make respin-equivalence`` (commit 9d07f6a) runs three jobs, with ``scan_en``
held at 0 and ``scan_out`` taken off both sides in the last two.

=========  ===============================  ===============================  =====================
Job        Golden                           Candidate                        Registers
=========  ===============================  ===============================  =====================
synthesis  patched RTL                      respin's synthesized netlist     free, after power-up
layout     respin's synthesized netlist     stand-in of the routed netlist   free, after power-up
spares     stand-in of the routed netlist   routed netlist, flops renamed    one to one, either
                                                                             polarity
=========  ===============================  ===============================  =====================

In the stand-in, written by scripts/spare_registers.py, each spare flop of the
grant limit carries the instance name of its register (eco/spare_registers.txt)
and holds the register's value through an inverter at D and at QN. The pairs of
gate-module cells and spares come from the metal change's list of used spares,
which follows the gate module's order. The script fails on a flop without a
register, on a register without a flop and on a count that differs, as seen on
a map with one line taken out and on a second gate module without its list.

Results
=======

The first change alone is proved. Times are wall-clock at four threads.

=========  ==========================  =======
Job        Verdict                     Time
=========  ==========================  =======
synthesis  equivalent                  26 s
layout     equivalent                  116 s
spares     equivalent                  9 s
=========  ==========================  =======

``make respin-equivalence-fault RESPIN_VARIANT=respin1`` turns the spare AOI22
that drives pipe 0's ``head_first`` into an OAI22 in a copy of the routed
netlist. Its layout job found the difference after 400 s, on a trace of 162
cycles that reaches the write enable of pipe 0's context memory.

With both changes, the synthesis and spares jobs pass as for respin1, and the
layout job ends without an answer in every setup tried: registers free after
power-up as for respin1 (398 s), registers alike after a few cycles (294 s),
and four setups with the reset named, in which the tool assumed the power-up
of registers without a reset in three different ways (619 to 1,789 s, with
the search given up to 2,400 s). tools/README.rst lists the setups by the
tool's own terms.

Without a named reset, 256 registers of the encapsulation queue and of its
read fields find no partner, and the search then pairs almost nothing else
(15,368 registers without partner). Once the reset is named these pair, but
the ten grant-limit registers, which have no reset, do not, and 1,450
registers stay without partner. One more setup, in which such registers may
not be seen at the ports, does not apply, since the golden then shows its own
power-up. The item stays in signoff/pending. The sign-off command's equiv and
rtl checks pass on the same respin (runs/respin_2.rst).

Reproduction
============

The commands below repeat the run on a built respin.

::

    make respin-build RESPIN_VARIANT=respin1
    make respin-equivalence RESPIN_VARIANT=respin1
    make respin-equivalence-fault RESPIN_VARIANT=respin1
    make respin-equivalence
