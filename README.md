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
SS, 0.63 V, 100 C), with 25 SRAM macros and about 56,000 cells. Two respin
revisions add functions to the same layout by metal-only changes built from
its spare cells: `respin1` carries the merge grant limit alone, and
`respin` the grant limit and the blackhole target type.

![Routed layout of the release 1.1 base](doc/layout.png)

## Targets and results

The targets of the specification are listed below against the results of
the whole sign-off runs signoff_7 (base, runs/signoff_7.rst) and respin_4
(both respin revisions, runs/respin_4.rst), all made by one `make signoff`
from a clean checkout of commit 86d1f85, and of the project's own checks on
the same layouts.

| Target | Specification | Base | respin1 | respin | Measured by |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 740 ps, 25 ps uncertainty | +17.8 ps | +17.8 ps | +17.8 ps | sign-off, slack |
| Hold at SS, TT and FF | 10 ps uncertainty | +3.5 ps worst, at FF | +3.3 ps | +3.4 ps | sign-off, slack |
| APB clock and scan shift | 100 MHz, asynchronous | met in func and shift | met | met | sign-off, slack |
| Port budgets | requests 300 ps, results 370 ps, exceptions 330 ps, APB 4.5 ns | met; port registers within 11.3 ps of the mean arrival | met | met | sign-off, sdc and clocks |
| Core insertion delay | at most 380 ps | 320 ps (sign-off), 334 ps at SS over flops and macro pins | the same | the same | sign-off, clocks; scripts/clock_report.tcl |
| Core skew | at most 60 ps | 30.5 ps (sign-off), 53 ps at SS over flops and macro pins, 38 at FF | the same | the same | sign-off, clocks; scripts/clock_report.tcl |
| Outline | near 2:1 at 63%, 340.254 x 186.300 um frozen | 340.25 x 186.30 um (1.83:1), 63.4% placed, 64.7% in the final layout (65.4% in release 1.0) | unchanged (frozen) | unchanged (frozen) | scripts/check_floorplan.tcl, scripts/cell_report.tcl; sign-off, goals and frozen |
| Pin sides, layers | requests west, results east, APB and scan south; M1 to M7 | as specified; signals on M2 to M7 | unchanged (frozen) | unchanged (frozen) | scripts/check_floorplan.tcl |
| SLVT share | at most 32% of cells | 7.9% | 7.9% | 7.9% | scripts/cell_report.tcl |
| Static IR drop | 3% per rail | VDD 2.79%, VSS 2.63% | VDD 2.79%, VSS 2.63% | VDD 2.79%, VSS 2.63% | sign-off, ir |
| Throughput, two passes a request | at least 880 requests per 1,000 cycles | 974 (half 1-pass, half 3-pass), 960 (2/3 1-pass, 1/3 4-pass) | 974, 960 | 974, 960 | testbench |
| Direct hit without contention | at most 40 cycles | 28 | 28 | 28 | testbench |
| Four-pass request | within the 128 reorder entries | 103 cycles | 103 cycles | 103 cycles | testbench |
| Size | about 78,000 cells, 25 macros | 55,943 synthesized, 67,980 placed, 25 macros | 0 cells added, removed, moved or resized | the same | synthesis; sign-off, frozen and goals |
| Scan | full scan, 16 chains, clock gating | 18,857 scan flops on 16 chains, shift simulated | the same, with 10 used spare flops | the same | scripts/scan_chains.py and the scan bench |
| DRC, LVS, routing | no class beyond a stock block's | 0 router violations, drc and lvs pass | the same | the same | sign-off |
| Respin by metal only | spares only, under 30 gates a change, layer XOR identical below M1 | | 26 gates, 26 spares; XOR identical on 40 layers; 44 nets rerouted | 26 and 10 gates, 36 spares; XOR identical on 40 layers; 63 nets rerouted | scripts/spare_map.py, scripts/layer_xor.py; sign-off, frozen |
| Verification | bench, coverage, mutants, gate-level runs | 11 runs, 100% lines and branches, all mutants caught | 12 runs, the same; the grant bench under the merge watch | the same, with the blackhole case | sign-off, bench, coverage, mutants, gatesim; make respin |
| Equivalence | routed netlist equal to the RTL | routed against synthesized proved by sign-off; RTL against synthesized proved by the project's two-step proof (`make equivalence`, a CI step), where sign-off leaves 32 of 59,776 points to random cycles | sign-off as for the base (32 of 59,742 points to random cycles); proved by the project's three-job proof | the same | sign-off, equiv and rtl; make equivalence, make respin-equivalence |

Power and the IR drop are estimates: the macros' views are abstract and
typical only, and the sign-off's power analysis adds each macro's Liberty
power to the specification's per-macro figure (macro power 163.7 mW of
225.1 mW), so the IR drop figure carries both. Figures on paths through
the SRAM macros rest on the same views with a 10% derate. The block has one
level, so flat timing across a hierarchy does not apply to it.

## Status

All three configurations are signed off. One `make signoff` from a clean
checkout of commit 86d1f85 rebuilt the base from synthesis to GDS and both
respin revisions from their patched RTL to their metal changes, and gave
SIGNOFF PASS for gelada_rru (runs/signoff_7.rst), gelada_rru_respin1 and
gelada_rru_respin (runs/respin_4.rst). Every own check passed on all
three layouts: floorplan and utilization, cells and SLVT share, clock
insertion and skew at every corner, scan shift through all 16 chains and the
four-state reset check, and for each respin revision the layer XOR, the
spare-cell map, the grant bench, the proofs of its spare gates and the
three-job equivalence with its patched RTL.

**Release 1.1** is marked on commit 5c3bfc3, the state that these runs
signed off. A clean checkout of that commit ran `make signoff
SIGNOFF_FLAGS=--release`, which rebuilt all three layouts with the same
figures and gave SIGNOFF PASS under the release bars for gelada_rru,
gelada_rru_respin1 and gelada_rru_respin, with every own check passing
(runs/release_2.rst). Against release 1.0 it takes back power and area at
the same outline, pins, macros, grid, scan chains and spares, with every
target still met (runs/recovery_1.rst):

| Figure | Release 1.0 | Release 1.1 |
|---|---|---|
| Placed cells | 72,736 | 67,980 |
| Cell area | 12,095 um2 | 11,686 um2 |
| Utilization of the final layout | 65.4% | 64.7% |
| Hold buffers | 5,714 (one for 3.3 flops) | 2,155 (one for 8.8 flops) |
| Clock tree cells | 5,112 | 3,810 |
| Power at TT on the workload | 228.2 mW | 225.1 mW |
| Clock network power | 20.4 mW | 17.9 mW |
| Setup at SS, hold at FF | +13.6 ps, +6.3 ps | +17.8 ps, +3.5 ps |

Hold is now repaired once the clock heads stand (not under ideal clocks), and
only where the margin is missed, the heads are balanced finer and without
raising the whole tree by a delay cell on routes, small clusters share their
gate's copies, and the memories are clocked further ahead of their
registers within the skew limit. Release 1.1 also signs off the first respin
change alone as its own revision (signoff/gelada_rru_respin1.toml), since the
blackhole change still waits for its encoding to be approved.

**Release 1.0** stays marked on commit 8043810, and `make signoff` on that
commit still rebuilds it. Its release runs are recorded in
runs/release_1.rst from their kept output.

Open:

* Hold buffers stand at one for 8.8 flops, short of the one for ten aimed
  at. 424 memory input pins need a buffer at the memories' clock lead, which
  the 60 ps skew limit bounds, and most of the 616 other chains sit behind a
  flop and one inverter that cannot meet the flop's hold with the 10 ps
  uncertainty (runs/recovery_1.rst). A trial that led the memories further
  reached 1,740 buffers but 60.5 ps of skew.
* The leaf wiring of the clock was not shortened by placement.
* The first respin change spends 99 ps of the 100 ps setup reserve kept
  through pipe 1's `head_first`, since its limit flop takes the last spare
  that the script places (runs/respin_4.rst). Sign-off passes, with +17.8 ps
  worst setup elsewhere.
* In the hand-off timing model at FF, which has no port driver, the request
  port `s_req_tdata[34]` misses hold into its ingress register by 3.1 ps.
  With the port driver that the block was closed with, sign-off finds
  +3.5 ps on this port group (doc/integration.rst, port budgets).
* The grant bench reaches the queue full at the limit only with the APB
  clock at the core clock's period, since two table writes must enter
  eleven cycles apart. At the specified 100 MHz the throughput model finds
  no such case for this traffic, which is not proven for all traffic
  (eco/README.rst).
* The fakeram macros have abstract, typical-only views, so timing through
  them, power and IR drop are estimates, and LVS sees them as black boxes.
* CI on a clean clone of 0da3f21 with an empty HOME, alone on the machine,
  passed 8 steps in 33 minutes (1,979 s), against the aim of about 30: the
  sign-off command's checks of the routed layout take 23 of them, beside the
  other steps, after 10 minutes of synthesis and layout. Beside a whole
  sign-off on the same machine it took 44 minutes.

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
| `make respin-build` | a respin revision: patched tree, its synthesis, and the metal change on the base's routed layout (`RESPIN_VARIANT=respin1` for the first change alone, `respin` for both) |
| `make signoff` | base and both respin revisions from synthesis, the sign-off command on all three configurations, and the own checks on each with the layer XOR, the spare-cell map, the grant bench and the respin equivalence |
| `make respin-bench respin-prove respin-equivalence` | the respin's grant bench, the proofs of its spare gates, and the equivalence of its routed netlist with the patched RTL |
| `make views` | hand-off views of the base (`make views-respin` for both respin revisions): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, with each timing model checked port by port against the routed layout |
| `make cell-origin clock-capacitance` | placed cells, area and power by origin, and the clock's capacitance by level (runs/recovery_1.rst) |
