======================================================
Run signoff_6: whole sign-off of the base, clean build
======================================================

A clean checkout of commit 130794a, with build/ linked to an empty folder, ran
``make signoff SIGNOFF_FLAGS=--record``, as signoff_5 did on df3b642. Since
df3b642 the commits changed the CI steps, the scan check's default layout, the
respin's bench and equivalence proof, and ``make signoff``'s own checks of the
respin, but no input of the base's layout. This record is the base's part. The
respin's is runs/respin_2.rst.

The sign-off command gave SIGNOFF PASS for gelada_rru:

::

    SIGNOFF PASS gelada_rru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The routed DEF is byte for byte the one of signoff_5, and every figure that the
run wrote to runs/signoff.csv equals signoff_5's, so that file did not change.
The main figures are those of runs/signoff_5.rst: setup +13.6 ps at SS (port
m_res_tready to u_encap), hold +6.3 ps at FF, IR drop 2.80% and 2.64%, power
228.2 mW, 55,943 synthesized and 72,736 placed cells.

The project's own checks of the base passed with the figures of signoff_5:
floorplan and utilization (65.4% of the core), SLVT 5.8% of 72,736 logic cells
with 897 spares in 69 groups, clock insertion and skew at most 343 ps and 55 ps
over flops and macro pins (SS 343/55, FF 222/40, TT 266/45), scan shift through
all 16 chains (18,857 flops), and the four-state reset check on the RTL and the
routed netlist.
