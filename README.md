# Gelada-RRU

Gelada-RRU is the VPC route resolution unit of an 800G cloud DPU. It takes a
request per cycle from the parser on a 192-bit AXI4-Stream, resolves the
route table, IPv4 or IPv6 destination and flow tag by a longest-prefix match
over a root table and eight multibit-trie levels in one of two lookup pipes,
follows peering, transit-gateway and endpoint targets into other tenants'
tables for up to four passes, restores request order with 128 requests in
flight, and sends the result with its underlay encapsulation fields on a
256-bit AXI4-Stream to the packet editor. Requests that need a fifth pass,
revisit a table or find no route leave on a 64-bit exception stream. Tables
are written over APB on their own clock.

The block is one flat level, `gelada_rru`, in ASAP7 at 1.35 GHz (740 ps at
SS, 0.63 V, 100 C), with 25 SRAM macros and about 56,000 cells. The respin
adds two functions to the same layout by a metal-only change built from its
spare cells: the merge grant limit and the blackhole target type.

![Routed layout](doc/layout.png)

## Targets and results

The targets of the specification are listed below against the results of
the whole sign-off runs signoff_6 (base, runs/signoff_6.rst) and
respin_2 (respin, runs/respin_2.rst), both made by `make signoff`
from a clean checkout of commit 130794a, and of the project's own checks on
the same layouts. Both layouts are byte for byte those of signoff_5 and
respin_1 (commit df3b642), and every recorded figure is the same.

| Target | Specification | Base | Respin | Measured by |
|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 740 ps, 25 ps uncertainty | +13.6 ps | +14.1 ps | sign-off, slack |
| Hold at SS, TT and FF | 10 ps uncertainty | +6.3 ps worst, at FF | +6.3 ps | sign-off, slack |
| APB clock and scan shift | 100 MHz, asynchronous | met in func and shift | met | sign-off, slack |
| Port budgets | requests 300 ps, results 370 ps, exceptions 330 ps, APB 4.5 ns | met; port registers within 13.9 ps of the mean arrival | met, 14.0 ps | sign-off, sdc and clocks |
| Core insertion delay | at most 380 ps | 327 ps (sign-off), 343 ps at SS over flops and macro pins | the same | sign-off, clocks; scripts/clock_report.tcl |
| Core skew | at most 60 ps | 30.7 ps (sign-off), 55 ps at SS over flops and macro pins, 40 at FF | the same | sign-off, clocks; scripts/clock_report.tcl |
| Outline | near 2:1 at 63%, 340.254 x 186.300 um frozen | 340.25 x 186.30 um (1.83:1), 63.8% placed | unchanged (frozen) | scripts/check_floorplan.tcl; sign-off, goals and frozen |
| Pin sides, layers | requests west, results east, APB and scan south; M1 to M7 | as specified; signals on M2 to M7 | unchanged (frozen) | scripts/check_floorplan.tcl |
| SLVT share | at most 32% of cells | 5.8% | 5.8% | scripts/cell_report.tcl |
| Static IR drop | 3% per rail | VDD 2.80%, VSS 2.64% | VDD 2.80%, VSS 2.64% | sign-off, ir |
| Throughput, two passes a request | at least 880 requests per 1,000 cycles | 974 (half 1-pass, half 3-pass), 960 (2/3 1-pass, 1/3 4-pass) | 974, 960 | testbench |
| Direct hit without contention | at most 40 cycles | 28 | 28 | testbench |
| Four-pass request | within the 128 reorder entries | 103 cycles | 103 cycles | testbench |
| Size | about 78,000 cells, 25 macros | 55,943 synthesized, 72,736 placed, 25 macros | 0 cells added, removed, moved or resized | synthesis; sign-off, frozen and goals |
| Scan | full scan, 16 chains, clock gating | 18,857 scan flops on 16 chains, shift simulated | the same, with 10 used spare flops | scripts/scan_chains.py and the scan bench |
| DRC, LVS, routing | no class beyond a stock block's | 0 router violations, drc and lvs pass | the same | sign-off |
| Respin by metal only | spares only, under 30 gates a change, layer XOR identical below M1 | | 26 and 10 gates, 36 spares; XOR identical on 40 layers; 66 nets rerouted | scripts/spare_map.py, scripts/layer_xor.py; sign-off, frozen |
| Verification | bench, coverage, mutants, gate-level runs | 11 runs, 100% lines and branches, all mutants caught | 12 runs, the same; the grant bench's 15 tests under the merge watch, the queue full at the limit in both pipes | sign-off, bench, coverage, mutants, gatesim; make respin |
| Equivalence | routed netlist equal to the RTL | proved by sign-off and by the project's two-step proof (`make equivalence`, a CI step) | proved by sign-off and by the project's three-job proof, as is the first change alone | sign-off, equiv and rtl; make equivalence, make respin-equivalence |

Power and the IR drop are estimates: the macros' views are abstract and
typical only, and the sign-off's power analysis adds each macro's Liberty
power to the specification's per-macro figure (macro power 163.7 mW of
228.2 mW), so the IR drop figure carries both. Figures on paths through
the SRAM macros rest on the same views with a 10% derate. The block has one
level, so flat timing across a hierarchy does not apply to it.

## Status

Both configurations are signed off. One `make signoff` from a clean
checkout of commit 130794a rebuilt the base from synthesis to GDS and the
respin from its patched RTL to its metal change, and gave SIGNOFF PASS for
gelada_rru (runs/signoff_6.rst) and for gelada_rru_respin
(runs/respin_2.rst). Every own check of the base passed: floorplan and
utilization, cells and SLVT share, clock insertion and skew at every corner,
scan shift through all 16 chains and the four-state reset check. The
respin's own checks in that run passed too, including the grant bench and
the three-job equivalence proof, except the layer XOR and the spare-cell
map, which a make variable of the equivalence rules sent to the wrong
folder. With that fixed (commit 8aa2b1a), the respin's own checks ran again
on the same layouts and all passed. The RTL of the base changed after
freeze once, to keep the merges' take-new nets for the respin (commit
88d13d3, with the slack report that called for it,
runs/merge_slack_1.rst).

**Release 1.0** is marked on commit 8043810. On that commit, `signoff run
--release` gave SIGNOFF PASS for gelada_rru (29 checks passed, the record
within 2% of runs/signoff.csv) and for gelada_rru_respin (30 passed), on the
layouts of the clean build of df3b642. The later commits change the CI
steps, the respin's bench and equivalence proof and their records, and
leave both layouts byte for byte as released.

Closed since the last sign-off of 986837d, each at its cause (records in
runs/): the setup miss of the level 4 read path (memory clocks no later than
their capture registers, runs/memory_clock_1.rst); the flow's correlation
with sign-off, now within 2 ps (via resistance, scan enable timing,
runs/correlation_1.rst); hold buffers from 16,682 to 5,714 (scan chains
stitched along the clock tree, kit hold cells, runs/hold_1.rst); slack and
spares for the respin at the merges, tried on the routed base before it was
taken as final (runs/respin_trial_1.rst); the specification's clock wire rule
(double spacing, since the kit has no double width on M6 and M7); and the
last surviving mutant (an APB access without a setup phase is now specified
and tested). Closed since release 1.0: the project's own proof of the routed
respins against their RTL, now in three jobs for the first change alone and
for both (runs/equivalence_respin_1.rst), and the grant bench's case of the
queue full at the limit, in both pipes (eco/README.rst).

Open:

* The respin with the first change alone is built, routed and proved equal
  to its RTL (runs/equivalence_respin_1.rst), but not signed off.
* The grant bench reaches the queue full at the limit only with the APB
  clock at the core clock's period, since two table writes must enter
  eleven cycles apart. At the specified 100 MHz the throughput model finds
  no such case for this traffic, which is not proven for all traffic
  (eco/README.rst).
* Hold buffers stand at one for 3.3 flops, not the one for ten aimed at. What
  is left comes from the memories' 50 ps input hold and from register paths
  between clock heads balanced to 12 ps (runs/hold_1.rst).
* The fakeram macros have abstract, typical-only views, so timing through
  them, power and IR drop are estimates, and LVS sees them as black boxes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reset and scan benches, macro models |
| `model/` | Python reference model, throughput model and case generator |
| `tests/cases/` | test inputs written by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes, and the layout mode |
| `flow/` | layout flow settings and scripts (floorplan, grid, spares, scan, clock tree, routing, ECO, respin change, views) |
| `eco/` | the two respin changes: patches, spare gates, their proofs |
| `scripts/` | own checks and reports: floorplan, cells, clock, scan chains, layer XOR, spare-cell map, views |
| `signoff/` | sign-off configurations of base and respin, locked limits, pending items |
| `tools/` | the tool layer: commands, synthesis script, tool versions (tools/README.rst) |
| `doc/` | specification, interface, integration notes, design review, spare-cell map |
| `runs/` | run table and run records |

## Building and testing

The project needs the installed tools that `tools/README.rst` lists,
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), KLayout's
Python module (`PYTHON_EXE`), and the machine's `signoff` command, which is
the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, mutants and coverage, the full-size flow through detailed routing, floorplan and scan checks, early sign-off, equivalence and layout checks, with the bench and the layout checks running beside the other steps |
| `make synth floorplan place cts route gds eco` | the base layout flow, stage by stage (`make layout` runs them all) |
| `make respin-build` | the respin: patched tree, its synthesis, and the metal change on the base's routed layout (`RESPIN_VARIANT=respin1` for the first change alone) |
| `make signoff` | base and respin from synthesis, the sign-off command on both configurations, and the own checks on both with the layer XOR, the spare-cell map, the grant bench and the respin equivalence |
| `make respin-bench respin-prove respin-equivalence` | the respin's grant bench, the proofs of its spare gates, and the equivalence of its routed netlist with the patched RTL |
| `make views` | hand-off views of the base (`FLOW_VARIANT=respin` for the respin): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC |
