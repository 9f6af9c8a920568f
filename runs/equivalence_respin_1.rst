===========================================================
Run equivalence_respin_1: routed respins against their RTL
===========================================================

The project's own proof that a respin's routed netlist equals its patched RTL
ended without an answer in respin_1, because the ten spare flops of the grant
limit hold the complement of their RTL registers under the spares' names. The
proof now runs in three jobs, and proves both the respin with the first change
alone (respin1) and the respin with both changes.

Method
======

``make respin-equivalence`` runs three jobs, with ``scan_en`` held at 0 and
``scan_out`` taken off both sides in the last two.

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

Both respins are proved. respin1 was run with ``make respin-equivalence
RESPIN_VARIANT=respin1`` on commit 9d07f6a, on the respin1 layout built from the
base of df3b642. The respin with both changes was run by the clean ``make
signoff`` of commit 130794a (runs/respin_2.rst), on the signed-off layout.
Times are wall-clock at four threads.

=========  ====================  ====================
Job        respin1               respin
=========  ====================  ====================
synthesis  equivalent, 26 s      equivalent, 24 s
layout     equivalent, 116 s     equivalent, 120 s
spares     equivalent, 9 s       equivalent, 8 s
=========  ====================  ====================

``make respin-equivalence-fault RESPIN_VARIANT=respin1`` turns the spare AOI22
that drives pipe 0's ``head_first`` into an OAI22 in a copy of the routed
netlist. Its layout job found the difference after 400 s, on a trace of 162
cycles that reaches the write enable of pipe 0's context memory. The same
fault in the respin with both changes, run on the clean build after commit
8aa2b1a, was found after 444 s on a trace of the same length to the same pin.

Before the clean build, the layout job for both changes was also tried by hand
on copies that an earlier proof run had left in the build folder. Their routed
netlist came from a respin layout that was later built again, so those runs,
which all ended without an answer, say nothing of the signed-off respin.

Reproduction
============

The commands below repeat the run on a built respin.

::

    make respin-build RESPIN_VARIANT=respin1
    make respin-equivalence RESPIN_VARIANT=respin1
    make respin-equivalence-fault RESPIN_VARIANT=respin1
    make respin-equivalence
