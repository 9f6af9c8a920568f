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

The block is one flat level, `gelada_rru`, in ASAP7 with 25 SRAM macros
and about 56,000 cells. One layout serves two speed grades: 1.35 GHz (740 ps
at SS, 0.63 V, 100 C) and 1.45 GHz (689 ps at SS). Two respin revisions add
functions to the same layout by metal-only changes built from its spare
cells: `respin1` carries the merge grant limit alone, and `respin` the grant
limit and the blackhole target type. Each of the three layouts signs off at
both grades, six configurations in all (`signoff/*.toml`).

![Routed layout of the release 1.3 base](doc/layout.png)

## Targets and results

The targets of the specification are listed below against the release
sign-off of a clean build of commit 65bb6ea by `make signoff`
(runs/release_5.rst), whose figures equal those recorded on 389a60f
(runs/release_4.rst, runs/signoff_9.rst, runs/respin_6.rst) with the same
layouts, and the project's own checks on the same layouts. Where the respin
revisions read the same as the base, the base's column holds for them.

| Target | Specification | 1.35 GHz, base | 1.45 GHz, base | Respin revisions | Measured by |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 740 ps and 689 ps, 25 ps uncertainty | +61.0 ps | +10.0 ps | respin1 +60.3 / +9.3 ps, respin +60.3 / +9.3 ps (740 / 689 ps) | sign-off, slack |
| Hold at SS, TT and FF | 10 ps uncertainty | +4.0 ps worst, at FF (the same at both grades) | +4.0 ps worst, at FF (the same at both grades) | +4.0 ps (respin1), +4.1 ps (respin) | sign-off, slack |
| Hold at the inputs | minimum delay 0 from the mean clock arrival | +5.4 ps worst at FF without port drivers (scan_in[7]), +7.7 ps with them; every input, corner and mode | the same | passed in the same run | make check-input-hold |
| `head_first` reserve for the first respin change | at least 140 ps at 689 ps | +226.7 / +222.6 ps (pipe 0 / pipe 1) | +175.7 / +171.6 ps | respin1 keeps +128.7 / +115.2 ps at 689 ps, respin +128.6 / +113.9 ps | scripts/respin_slack.tcl (runs/respin_6.rst) |
| APB clock and scan shift | 100 MHz, asynchronous | met in func and shift | met | met | sign-off, slack |
| Port budgets | requests 300 ps, results 370 ps, exceptions 330 ps, APB 4.5 ns | met; port registers within 14.6 ps of the mean arrival | met | met | sign-off, sdc and clocks |
| Core insertion delay | at most 380 ps | 317 ps (sign-off), 334 ps at SS over flops and macro pins | the same | the same | sign-off, clocks; scripts/clock_report.tcl |
| Core skew | at most 60 ps | 30.0 ps (sign-off), 54 ps at SS over flops and macro pins, 36 at FF | the same | the same | sign-off, clocks; scripts/clock_report.tcl |
| Outline | near 2:1 at 63%, 340.254 x 186.300 um frozen | 340.25 x 186.30 um (1.83:1), 63.4% placed, 65.0% in the final layout | the same | unchanged (frozen) | scripts/check_floorplan.tcl, scripts/cell_report.tcl; sign-off, goals and frozen |
| Pin sides, layers | requests west, results east, APB and scan south; M1 to M7 | as specified; signals on M2 to M7 | the same | unchanged (frozen) | scripts/check_floorplan.tcl |
| SLVT share | at most 32% of cells | 13.3% | the same | the same | scripts/cell_report.tcl |
| Power on the workload at TT | estimate | 226.0 mW | 242.3 mW | 226.0 / 242.3 mW | sign-off, power |
| Static IR drop | 3% per rail | VDD 2.03%, VSS 2.11% | VDD 2.17%, VSS 2.27% | VDD 2.17%, VSS 2.27% at 689 ps, 2.02% and 2.12% at 740 ps | sign-off, ir |
| Throughput, two passes a request | at least 880 requests per 1,000 cycles | 974 (half 1-pass, half 3-pass), 960 (2/3 1-pass, 1/3 4-pass) | the same in cycles | the same | testbench |
| Direct hit without contention | at most 40 cycles | 28 | 28 | 28 | testbench |
| Four-pass request | within the 128 reorder entries | 103 cycles | 103 cycles | 103 cycles | testbench |
| Size | about 78,000 cells, 25 macros | 56,097 synthesized, 69,841 placed, 25 macros | the same | 0 cells added, removed, moved or resized | synthesis; sign-off, frozen and goals |
| Scan | full scan, 16 chains, clock gating | 18,857 scan flops on 16 chains, shift simulated | the same | the same, with 10 used spare flops | scripts/scan_chains.py and the scan bench |
| DRC, LVS, routing | no class beyond a stock block's | 0 router violations, drc and lvs pass | the same | the same | sign-off |
| Respin by metal only | spares only, under 30 gates a change, layer XOR identical below M1 | | | respin1: 26 gates, XOR identical on 40 layers, 40 nets rerouted; respin: 26 and 10 gates, 63 nets rerouted | scripts/spare_map.py, scripts/layer_xor.py; sign-off, frozen |
| Verification | bench, coverage, mutants, gate-level runs | 11 runs, 100% lines and branches, all mutants caught | the same at 689 ps | 12 runs, the grant bench under the merge watch, the blackhole case in respin | sign-off, bench, coverage, mutants, gatesim; make respin |
| Equivalence | routed netlist equal to the RTL | routed against synthesized proved by sign-off; RTL against synthesized by `make equivalence` (a CI step) | the same | the respins' three-job proof | sign-off, equiv and rtl; make equivalence, make respin-equivalence |

Power and the IR drop are estimates: the macros' views are abstract and
typical only, and the sign-off's power analysis adds each macro's Liberty
power to the specification's per-macro figure, which scales with the
frequency, so the IR drop figure carries both. Figures on paths through the
SRAM macros rest on the same views with a 10% derate. The block has one
level, so flat timing across a hierarchy does not apply to it.

## Status

Release 1.3 signs off the block at its two speed grades from one layout,
under the sign-off command's release bars. A clean clone of commit 65bb6ea,
with build/ linked to an empty folder, ran plain `make signoff`, whose
`SIGNOFF_FLAGS` default to `--release`: synthesis, the base layout, both
respin revisions, the sign-off command on the six configurations two at a
time, then the own checks of the three layouts and their hand-off views
(runs/release_5.rst). It ended with exit 0 after 89.5 minutes. The sign-off
command gave SIGNOFF PASS for all six configurations with `--release`, and
each run's record check passed against the figures that runs/signoff.csv
holds from runs/release_4.rst. The routed layouts are byte-identical to
those of runs/release_4.rst. The own checks passed on all three layouts:
floorplan, cells and SLVT share, clock insertion and skew at every corner,
scan shift, the four-state reset check, hold at every input with and
without drivers, for each respin revision the layer XOR, the spare-cell map,
the grant bench, the proofs of its spare gates and the equivalence with its
patched RTL, and for all three layouts the views' file checks, the timing
models' port check and the grade check.

**Release 1.3** is marked by the tag release-1.3 on the commit that adds
runs/release_5.rst, the records of that run, to 65bb6ea; it changes no
input of the build. It was first marked on e4d69bc, which added the figures
recorded by a clean build of 389a60f with `--record`. There `make signoff`
ended with exit 2 on the timing models' port check, and the release bars
were not run. 503e486 gave that check the cause traced in
runs/model_check_2.rst (the model writer leaves out arcs between two
outputs of one cell); the layouts of 389a60f and 65bb6ea are the same.
Against release 1.2 it adds the 1.45 GHz grade and changes the layout for it:

* The layout mode closes against 689 ps, so synthesis and every repair size
  for the faster grade. Release 1.2 read -23.3 ps at 689 ps (38 endpoints,
  a trie decode path into a macro address with two hold buffers on it); the
  new base reads +10.0 ps at 689 ps and +61.0 ps at 740 ps, with no stage
  added and the memories' clock rule kept (runs/grade_1.rst). The SLVT share
  rose from 7.5% to 13.3%.
* The base keeps at least 140 ps through each merge's `head_first` at 689 ps
  (+171.6 ps). The spare groups beside the merges are SLVT and centred on
  the queue heads, and the respin takes its `head_first` cells from them by
  their own hooks, so that respin1 keeps +128.7 and +115.2 ps at 689 ps where release
  1.2 kept +39.3 ps at 740 ps (runs/respin_6.rst).
* A pair of M7 straps over each register file takes the worst drop at 689 ps
  from 2.99% to 2.17% (VDD) and from 2.83% to 2.27% (VSS), and to 2.03% and
  2.11% at 740 ps (runs/ir_1.rst).
* The tree keeps the memories within 44 ps of the latest register heads, in
  place of 48, which brought the skew over flops and macro pins at SS from
  62 ps to 54 ps and cost 635 hold buffers (runs/signoff_9.rst).
* Each grade has its constraints files, and the views hold the SDC of each
  grade and mode. `make views` writes the timing models again under the
  1.45 GHz constraints and requires them equal to the committed ones, so one
  set serves both grades (doc/integration.rst).
* `make signoff` runs the six configurations two at a time on seven cores
  each. Two whole runs on all cores left 1.3 GB of memory free, and one of
  them was stopped by the out-of-memory killer.

| Figure | Release 1.2 | Release 1.3 |
|---|---|---|
| Placed cells | 67,922 | 69,841 |
| Cell area | 11,697 um2 | 11,859 um2 |
| SLVT share | 7.5% | 13.3% |
| Hold buffers | 2,180 (one for 8.7 flops) | 2,998 (one for 6.3 flops) |
| Setup at SS, 740 ps / 689 ps | +27.7 ps / -23.3 ps | +61.0 ps / +10.0 ps |
| Hold at FF | +3.3 ps | +4.0 ps |
| Power at TT on the workload, 740 ps / 689 ps | 225.0 / 241.3 mW | 226.0 / 242.3 mW |
| IR drop, VDD / VSS at 689 ps | 2.99% / 2.83% | 2.17% / 2.27% |
| Insertion and skew at SS over flops and macro pins | 331 ps, 57 ps | 334 ps, 54 ps |
| `head_first` in respin1, pipe 0 / pipe 1 | +39.3 / +92.7 ps at 740 ps | +179.7 / +166.2 ps at 740 ps, +128.7 / +115.2 ps at 689 ps |

CI (`.ci/run`, which installs its packages and runs `make ci`) was timed
alone on a clean clone of 65bb6ea with an empty HOME, after the release
run on the same machine: `ci: 9 passed, 0 failed` in 13.7 minutes
(`real 13m44s`). Release 1.2's run took 28.5 minutes alone on the machine
of that time; the steps are the same, with the layout checks judged at
689 ps.

**Release 1.2** stays marked on commit 57da37d (tag release-1.2,
runs/release_3.rst), **release 1.1** on 5c3bfc3 (tag release-1.1,
runs/release_2.rst) and **release 1.0** on 8043810 (tag release-1.0,
runs/release_1.rst). `make signoff` on any of these commits still rebuilds
it.

Open:

* Hold buffers stand at one for 6.3 flops, short of the one for ten aimed
  at, and more than release 1.2's one for 8.7. 1,292 serve memory input pins
  at the memories' clock lead, which the 60 ps skew limit bounds, and most of
  the other chains sit behind a flop and one inverter that cannot meet the
  flop's hold with the 10 ps uncertainty (runs/recovery_1.rst). 485 serve the
  request ports, whose hold is met without a port driver
  (runs/input_hold_1.rst). A tree change that delays only the memory heads
  that set the skew, in place of the tighter bound, was not tried.
* The leaf wiring of the clock was not shortened by placement.
* The grant bench reaches the queue full at the limit only with the APB
  clock at the core clock's period, since two table writes must enter
  eleven cycles apart. At the specified 100 MHz the throughput model finds
  no such case for this traffic, which is not proven for all traffic
  (eco/README.rst).
* The fakeram macros have abstract, typical-only views, so timing through
  them, power and IR drop are estimates, and LVS sees them as black boxes.
* The hand-off timing model at FF asks 0.86 ps (rise) and 1.01 ps (fall)
  less setup at `m_res_tready` than the routed block, because the model
  writer leaves out the full adder's carry-to-sum arc on that port's worst
  path, and has no option to keep it (runs/model_check_2.rst). The models
  stay as written; the port check lists the figure for that cause and
  requires the model equal to the block timed without such arcs, and
  doc/integration.rst tells a top to take 1.01 ps more setup margin at the
  port, which has about 190 ps of setup slack at FF.


## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reset and scan benches, macro models |
| `model/` | Python reference model, throughput model and case generator |
| `tests/cases/` | test inputs written by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes at each speed grade, and the layout mode |
| `flow/` | layout flow settings and scripts (floorplan, grid, spares, scan, clock tree, routing, ECO, respin change, views) |
| `eco/` | the two respin changes: patches, spare gates, their proofs |
| `scripts/` | own checks and reports: floorplan, cells, clock, scan chains, input hold, layer XOR, spare-cell map, views and their model check |
| `signoff/` | sign-off configurations of the base and both respin revisions at both grades, locked limits, pending items |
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
| `make ci` | the test command: model tests, bench, mutants and coverage, the full-size flow through detailed routing, floorplan and scan checks, early sign-off, equivalence and the layout checks at 689 ps, with the bench, the early sign-off and the layout checks running beside the other steps |
| `make synth floorplan place cts route finish eco` | the base layout flow, stage by stage (`make layout` runs them all, and `make gds` merges the GDS after `finish`) |
| `make respin-build` | a respin revision: patched tree, its synthesis, and the metal change on the base's routed layout (`RESPIN_VARIANT=respin1` for the first change alone, `respin` for both) |
| `make signoff` | the release sign-off: base and both respin revisions from synthesis, the sign-off command on all six configurations two at a time (`SIGNOFF_FLAGS` defaults to `--release`; a tree with figures not yet recorded passes `--record`), then the own checks on each layout with the input hold, the layer XOR, the spare-cell map, the grant bench and the respin equivalence, and the hand-off views of all three with their model and grade checks |
| `make respin-bench respin-prove respin-equivalence` | the respin's grant bench, the proofs of its spare gates, and the equivalence of its routed netlist with the patched RTL |
| `make views` | hand-off views of the base (`make views-respin` for both respin revisions): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode and grade, with each timing model checked port by port against the routed layout and written again under the 1.45 GHz constraints to show that one set serves both grades |
| `make check-input-hold` | hold at every input port of a routed layout at SS, TT and FF, in func and shift, with and without the port drivers (`make check-input-hold-faults` shows it failing) |
| `make cell-origin clock-capacitance` | placed cells, area and power by origin, and the clock's capacitance by level (runs/recovery_1.rst) |
