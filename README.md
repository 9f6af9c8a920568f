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

![Routed layout of the release 1.2 base](doc/layout.png)

## Targets and results

The targets of the specification are listed below against the results of
the whole sign-off runs signoff_8 (base, runs/signoff_8.rst) and respin_5
(both respin revisions, runs/respin_5.rst), all made under the release bars
on a clean build of commit 57da37d, and of the project's own checks on the
same layouts.

| Target | Specification | Base | respin1 | respin | Measured by |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 740 ps, 25 ps uncertainty | +27.7 ps | +27.7 ps | +27.7 ps | sign-off, slack |
| Hold at SS, TT and FF | 10 ps uncertainty | +3.3 ps worst, at FF (a scan link) | +3.3 ps | +3.3 ps | sign-off, slack |
| Hold at the inputs | minimum delay 0 from the mean clock arrival | +11.3 ps worst at FF without port drivers, +14.9 ps with them; every input, corner and mode | the same | the same | make check-input-hold (runs/input_hold_1.rst) |
| APB clock and scan shift | 100 MHz, asynchronous | met in func and shift | met | met | sign-off, slack |
| Port budgets | requests 300 ps, results 370 ps, exceptions 330 ps, APB 4.5 ns | met; port registers within 11.0 ps of the mean arrival | met | met | sign-off, sdc and clocks |
| Core insertion delay | at most 380 ps | 316 ps (sign-off), 331 ps at SS over flops and macro pins | the same | the same | sign-off, clocks; scripts/clock_report.tcl |
| Core skew | at most 60 ps | 32.4 ps (sign-off), 57 ps at SS over flops and macro pins, 38 at FF | the same | the same | sign-off, clocks; scripts/clock_report.tcl |
| Outline | near 2:1 at 63%, 340.254 x 186.300 um frozen | 340.25 x 186.30 um (1.83:1), 63.4% placed, 64.7% in the final layout | unchanged (frozen) | unchanged (frozen) | scripts/check_floorplan.tcl, scripts/cell_report.tcl; sign-off, goals and frozen |
| Pin sides, layers | requests west, results east, APB and scan south; M1 to M7 | as specified; signals on M2 to M7 | unchanged (frozen) | unchanged (frozen) | scripts/check_floorplan.tcl |
| SLVT share | at most 32% of cells | 7.5% | 7.5% | 7.5% | scripts/cell_report.tcl |
| Static IR drop | 3% per rail | VDD 2.79%, VSS 2.63% | VDD 2.79%, VSS 2.63% | VDD 2.79%, VSS 2.63% | sign-off, ir |
| Throughput, two passes a request | at least 880 requests per 1,000 cycles | 974 (half 1-pass, half 3-pass), 960 (2/3 1-pass, 1/3 4-pass) | 974, 960 | 974, 960 | testbench |
| Direct hit without contention | at most 40 cycles | 28 | 28 | 28 | testbench |
| Four-pass request | within the 128 reorder entries | 103 cycles | 103 cycles | 103 cycles | testbench |
| Size | about 78,000 cells, 25 macros | 55,943 synthesized, 67,922 placed, 25 macros | 0 cells added, removed, moved or resized | the same | synthesis; sign-off, frozen and goals |
| Scan | full scan, 16 chains, clock gating | 18,857 scan flops on 16 chains, shift simulated | the same, with 10 used spare flops | the same | scripts/scan_chains.py and the scan bench |
| DRC, LVS, routing | no class beyond a stock block's | 0 router violations, drc and lvs pass | the same | the same | sign-off |
| Respin by metal only | spares only, under 30 gates a change, layer XOR identical below M1 | | 26 gates, 26 spares; XOR identical on 40 layers; 46 nets rerouted | 26 and 10 gates, 36 spares; XOR identical on 40 layers; 65 nets rerouted | scripts/spare_map.py, scripts/layer_xor.py; sign-off, frozen |
| Verification | bench, coverage, mutants, gate-level runs | 11 runs, 100% lines and branches, all mutants caught | 12 runs, the same; the grant bench under the merge watch | the same, with the blackhole case | sign-off, bench, coverage, mutants, gatesim; make respin |
| Equivalence | routed netlist equal to the RTL | routed against synthesized proved by sign-off; RTL against synthesized proved by the project's two-step proof (`make equivalence`, a CI step), where sign-off leaves 32 of 59,776 points to random cycles | sign-off as for the base (32 of 59,743 points to random cycles); proved by the project's three-job proof | the same | sign-off, equiv and rtl; make equivalence, make respin-equivalence |

Power and the IR drop are estimates: the macros' views are abstract and
typical only, and the sign-off's power analysis adds each macro's Liberty
power to the specification's per-macro figure (macro power 163.7 mW of
225.0 mW), so the IR drop figure carries both. Figures on paths through
the SRAM macros rest on the same views with a 10% derate. The block has one
level, so flat timing across a hierarchy does not apply to it.

## Status

All three configurations are signed off. A clean checkout of commit
57da37d rebuilt the base from synthesis to GDS and both respin revisions from
their patched RTL to their metal changes with `make signoff`, and `make
signoff-runs SIGNOFF_FLAGS=--release` on that build ran the sign-off command
on gelada_rru, gelada_rru_respin1 and gelada_rru_respin one after another
under the release bars, with SIGNOFF PASS for all three
(runs/signoff_8.rst, runs/respin_5.rst, runs/release_3.rst). Every own
check passed on all three layouts: floorplan and utilization, cells and
SLVT share, clock insertion and skew at every corner, scan shift through all
16 chains, the four-state reset check, hold at every input with and without
the port drivers, the hand-off views with each timing model checked port by
port against the routed layout, and for each respin revision the layer XOR,
the spare-cell map, the grant bench, the proofs of its spare gates and the
three-job equivalence with its patched RTL. The figures in runs/signoff.csv
that the release runs compare with were written by `signoff run --record`
on an earlier build of the same inputs, whose three routed layouts are byte
for byte those of the clean build.

**Release 1.2** is marked on commit 57da37d (tag release-1.2), the state that these runs signed
off. Against release 1.1 it changes the block's boundary as the top sees it,
and the order in which the respin script takes its spares:

* Input hold no longer rests on the driver assumed at closure. The layout
  repairs the registers that capture input ports without the port drivers,
  and the routed-layout ECO counts the port budgets from the reference
  register that sign-off takes. Every input meets hold at SS, TT and FF in
  both modes, with and without drivers, and `make check-input-hold` fails on
  any input that does not (runs/input_hold_1.rst). The cost is 189 more hold
  buffers behind the request ports. The ingress registers' clocking is
  unchanged.
* `make views` checks each timing model against the routed block, port by
  port and corner by corner, and fails beyond 1% or 0.5 ps
  (runs/model_check_1.rst). The setup and hold of the models carry the
  block's 5% derate, and their clock-to-output arcs and clock tree paths do
  not, which the integration notes now state.
* The respin script realizes first the gates that take over a base net and
  the flops that feed them, in both pipes (runs/respin_trial_2.rst). On the
  release 1.2 base pipe 1's limit flop stands 1.9 um from its hooks (15.7 um
  in release 1.1) and keeps +92.7 ps through `head_first` in respin1, while
  pipe 0 keeps less than before (see below, runs/respin_5.rst).

| Figure | Release 1.1 | Release 1.2 |
|---|---|---|
| Placed cells | 67,980 | 67,922 |
| Cell area | 11,686 um2 | 11,697 um2 |
| Hold buffers | 2,155 (one for 8.8 flops) | 2,180 (one for 8.7 flops) |
| Of them behind input ports | 335 | 524 |
| Clock tree cells | 3,810 | 3,704 |
| Power at TT on the workload | 225.1 mW | 225.0 mW |
| Clock network power | 17.9 mW | 17.8 mW |
| Setup at SS, hold at FF | +17.8 ps, +3.5 ps | +27.7 ps, +3.3 ps |
| Worst input hold at FF, with and without drivers | +3.2 ps, -3.6 ps | +14.9 ps, +11.3 ps |
| Insertion and skew at SS over flops and macro pins | 334 ps, 53 ps | 331 ps, 57 ps |

CI on a clean clone of dc431e0 with an empty HOME, alone on the machine,
passed its 9 steps in 28.5 minutes (1,708 s, against 1,979 s on 0da3f21).
Synthesis and placement took 157 s, the floorplan check 14 s and the clock
tree, routing and ECO 330 s, with the bench and the early sign-off beside
them. The sign-off command's checks of the routed layout then took 1,201 s,
with the equivalence and scan steps beside them. The gain comes from the
checks of the placed layout running beside the routing, so that the
routed layout's checks no longer share the machine with them, and from
one GDS merge in the layout instead of two.

**Release 1.1** stays marked on commit 5c3bfc3 (tag release-1.1,
runs/release_2.rst) and **release 1.0** on commit 8043810 (tag release-1.0,
runs/release_1.rst). `make signoff` on
either commit still rebuilds it.

Open:

* Hold buffers stand at one for 8.7 flops, short of the one for ten aimed
  at. 424 memory input pins need a buffer at the memories' clock lead, which
  the 60 ps skew limit bounds, and most of the other chains sit behind a flop
  and one inverter that cannot meet the flop's hold with the 10 ps
  uncertainty (runs/recovery_1.rst). A trial that led the memories further
  reached 1,740 buffers but 60.5 ps of skew. 524 of the buffers serve the
  request ports, whose hold is met without a port driver
  (runs/input_hold_1.rst).
* The leaf wiring of the clock was not shortened by placement.
* In both respin revisions the first change leaves +38.4 ps through pipe 0's
  `head_first` (+39.3 in respin1), which spends 132 ps where the base
  keeps 170 ps and the flow reserves 100 ps. Pipe 1 keeps +93.2 ps. The
  spare flop and AOI22 are slower than the base's SLVT head_valid register,
  and the script places pipe 0's AOI22 by the pipe's hooks, 11.6 um from its
  limit flop, not next to it (runs/respin_5.rst). Sign-off passes both
  revisions. A trial that places the AOI22 by its own hooks and the limit
  flop and limit gate beside it leaves +66.3 and +102.3 ps, with the slack
  and electrical groups and the own checks passing (runs/respin_trial_3.rst,
  branch respin-trial3). It waits for the next release's whole sign-off.
* The grant bench reaches the queue full at the limit only with the APB
  clock at the core clock's period, since two table writes must enter
  eleven cycles apart. At the specified 100 MHz the throughput model finds
  no such case for this traffic, which is not proven for all traffic
  (eco/README.rst).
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
| `scripts/` | own checks and reports: floorplan, cells, clock, scan chains, input hold, layer XOR, spare-cell map, views and their model check |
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
| `make ci` | the test command: model tests, bench, mutants and coverage, the full-size flow through detailed routing, floorplan and scan checks, early sign-off, equivalence and layout checks, with the bench, the early sign-off and the layout checks running beside the other steps |
| `make synth floorplan place cts route finish eco` | the base layout flow, stage by stage (`make layout` runs them all, and `make gds` merges the GDS after `finish`) |
| `make respin-build` | a respin revision: patched tree, its synthesis, and the metal change on the base's routed layout (`RESPIN_VARIANT=respin1` for the first change alone, `respin` for both) |
| `make signoff` | base and both respin revisions from synthesis, the sign-off command on all three configurations, the own checks on each with the input hold, the layer XOR, the spare-cell map, the grant bench and the respin equivalence, and the hand-off views of all three with their model check (`SIGNOFF_FLAGS` passes `--record` or `--release` to the sign-off command) |
| `make respin-bench respin-prove respin-equivalence` | the respin's grant bench, the proofs of its spare gates, and the equivalence of its routed netlist with the patched RTL |
| `make views` | hand-off views of the base (`make views-respin` for both respin revisions): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, with each timing model checked port by port against the routed layout |
| `make check-input-hold` | hold at every input port of a routed layout at SS, TT and FF, in func and shift, with and without the port drivers (`make check-input-hold-faults` shows it failing) |
| `make cell-origin clock-capacitance` | placed cells, area and power by origin, and the clock's capacitance by level (runs/recovery_1.rst) |
