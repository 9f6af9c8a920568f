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

![Routed layout of the release 1.4 base](doc/layout.png)

## Targets and results

The targets of the specification are listed below against the release
sign-off of a clean build of commit 45f20ad by `make signoff`
(runs/release_6.rst), whose figures equal those recorded by the build of
9ba2853's inputs (runs/signoff.csv, commit 45f20ad), and the project's own
checks on the same layouts. Where the respin revisions read the same as the
base, the base's column holds for them.

| Target | Specification | 1.35 GHz, base | 1.45 GHz, base | Respin revisions | Measured by |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 740 ps and 689 ps, 25 ps uncertainty | +70.1 ps | +19.1 ps | respin1 +69.3 / +18.3 ps, respin +69.0 / +18.0 ps (740 / 689 ps) | sign-off, slack |
| Hold at SS, TT and FF | 10 ps uncertainty | +4.9 ps worst, at FF (the same at both grades) | +4.9 ps worst, at FF | +4.9 ps | sign-off, slack |
| Hold at the inputs | minimum delay 0 from the mean clock arrival | +8.2 ps worst at FF without port drivers (scan_in[7]), +10.3 ps with them; every input, corner and mode | the same | respin1 +7.9 / +10.1 ps, respin +8.8 / +11.0 ps | make check-input-hold |
| `head_first` reserve for the first respin change | at least 140 ps at 689 ps | +235.3 / +234.1 ps (pipe 0 / pipe 1) | +184.3 / +183.1 ps | respin1 keeps +138.7 / +135.7 ps at 689 ps, respin +140.1 / +135.6 ps | scripts/respin_slack.tcl (runs/release_6.rst) |
| APB clock and scan shift | 100 MHz, asynchronous | met in func and shift | met | met | sign-off, slack |
| Port budgets | requests 300 ps, results 370 ps, exceptions 330 ps, APB 4.5 ns | met; port registers within 13.6 ps of the mean arrival | met | met | sign-off, sdc and clocks |
| Core insertion delay | at most 380 ps | 316 ps (sign-off), 335 ps at SS over flops and macro pins | the same | the same | sign-off, clocks; scripts/clock_report.tcl |
| Core skew | at most 60 ps | 34.5 ps (sign-off), 52 ps at SS over flops and macro pins, 38 at FF, 40 at TT | the same | the same | sign-off, clocks; scripts/clock_report.tcl |
| Outline | near 2:1 at 63%, 340.254 x 186.300 um frozen | 340.25 x 186.30 um (1.83:1), 63.4% placed, 64.7% in the final layout | the same | unchanged (frozen) | scripts/check_floorplan.tcl, scripts/cell_report.tcl; sign-off, goals and frozen |
| Pin sides, layers | requests west, results east, APB and scan south; M1 to M7 | as specified; signals on M2 to M7 | the same | unchanged (frozen) | scripts/check_floorplan.tcl |
| SLVT share | at most 32% of cells | 10.6% | the same | the same | scripts/cell_report.tcl |
| Power on the workload at TT | estimate | 224.2 mW | 240.4 mW | 224.2 / 240.4 mW | sign-off, power |
| Static IR drop | 3% per rail | VDD 2.01%, VSS 2.00% | VDD 2.17%, VSS 2.16% | VDD 2.17%, VSS 2.16% at 689 ps, 2.01% and 2.01% at 740 ps | sign-off, ir |
| Throughput, two passes a request | at least 880 requests per 1,000 cycles | 974 (half 1-pass, half 3-pass), 960 (2/3 1-pass, 1/3 4-pass) | the same in cycles | the same | testbench |
| Direct hit without contention | at most 40 cycles | 28 | 28 | 28 | testbench |
| Four-pass request | within the 128 reorder entries | 103 cycles | 103 cycles | 103 cycles | testbench |
| Size | about 78,000 cells, 25 macros | 56,097 synthesized, 67,572 placed, 25 macros | the same | 0 cells added, removed, moved or resized | synthesis; sign-off, frozen and goals |
| Scan | full scan, 16 chains, clock gating | 18,857 scan flops on 16 chains, shift simulated | the same | the same, with 10 used spare flops | scripts/scan_chains.py and the scan bench |
| DRC, LVS, routing | no class beyond a stock block's | 0 router violations, drc and lvs pass | the same | the same | sign-off |
| Respin by metal only | spares only, under 30 gates a change, layer XOR identical below M1 | | | respin1: 26 gates, XOR identical on 40 layers, 38 nets routed differently from the base; respin: 26 and 10 gates, 62 nets | scripts/spare_map.py, scripts/layer_xor.py; sign-off, frozen |
| Verification | bench, coverage, mutants, gate-level runs | 11 runs, 100% lines and branches, all mutants caught | the same at 689 ps | 12 runs, the grant bench under the merge watch, the blackhole case in respin | sign-off, bench, coverage, mutants, gatesim; make respin |
| Equivalence | routed netlist equal to the RTL | routed against synthesized proved by sign-off; RTL against synthesized by `make equivalence` (a CI step) | the same | the respins' three-job proof | sign-off, equiv and rtl; make equivalence, make respin-equivalence |

Power and the IR drop are estimates: the macros' views are abstract and
typical only, and the sign-off's power analysis adds each macro's Liberty
power to the specification's per-macro figure, which scales with the
frequency, so the IR drop figure carries both. Figures on paths through the
SRAM macros rest on the same views with a 10% derate. The block has one
level, so flat timing across a hierarchy does not apply to it.

## Status

The main branch holds the release 1.4 layout, which takes back the hold
buffers and clock power that release 1.3 spent at the same outline, pins,
macros, grid, RTL and constraints. The sign-off command signs it off at both
speed grades for all six configurations: the build of 9ba2853's inputs
that recorded its figures (committed in 45f20ad) and a clean clone of 45f20ad, with build/ linked
to an empty folder, running plain `make signoff`, whose `SIGNOFF_FLAGS`
default to `--release`, both gave SIGNOFF PASS for every configuration, and
each release run's record check passed against runs/signoff.csv
(runs/release_6.rst). Every own check of the three layouts passed but one:
floorplan, cells and SLVT share, clock insertion and skew at every corner,
scan shift, the four-state reset check, hold at every input with and
without drivers, for each respin revision the layer XOR, the spare-cell
map, the grant bench, the proofs of its spare gates and the equivalence
with its patched RTL, and the views' file checks and grade checks (the
grade checks in the recording build). The timing
models' port check fails on all three layouts: the SS and TT models give
`m_exc_tready` a setup 0.74 and 0.58 ps away from the flat block's, against
a bar of 0.5 ps, while every other input agrees within 0.05 ps. So the clean
`make signoff` ended with exit 2 after 107.8 minutes, and **release 1.4 is
not marked**.

Against release 1.3 the layout keeps the outline, pins, macros, grid, RTL,
constraints, scan chains and spares, and changes the clock tree and the hold
repair (runs/hold_2.rst):

* Nearly all of release 1.3's hold buffers served memory inputs, on the
  pins or behind one gate, and the repair set two cells where one would do
  (a median of 33 ps of hold slack behind a chain against the 4 ps margin).
  The repair on global routes and on the routed layout is now followed by a
  trim that shortens each chain from its far end while its worst path keeps
  the margin and 1 ps more at both corners.
* Each memory is clocked as early as the skew over flops and memory pins
  allows, within the setup slack of the paths into its pins and at least
  12 ps before its earliest capture register, in place of one bound of
  44 ps on every memory (specification, clock structure). On the extracted
  layout any clock head standing more than 53 ps before the latest
  register pin is made weaker before the last repair.
* A rib segment takes a delay cell once all its heads are early by 18 ps,
  in place of 30, so 83 cells ahead of segment drivers (24 before) replace
  692 cells in front of single heads.
* Drawing the registers toward their clock heads shortened the leaf wire by
  14% but added 449 hold buffers and took the skew to 55.7 ps, so it was not
  kept.

The figures of release 1.3 and of the release 1.4 layout, from their
recorded sign-off runs at both grades and the own scripts on the same
layouts, are set side by side below.

| Figure | Release 1.3 | Release 1.4 layout |
|---|---|---|
| Placed cells | 69,841 | 67,572 |
| Cell area | 11,859 um2 | 11,671 um2 |
| SLVT share | 13.3% | 10.6% |
| Hold buffers | 2,998 (one for 6.3 flops) | 1,870 (one for 10.1 flops) |
| Of them at memory pins, other head, input ports | 1,292, 1,167, 485 | 707, 683, 449 |
| Clock tree cells, of them balancing delay cells | 3,770, 2,231 | 3,137, 1,598 |
| Clock network power, 740 ps / 689 ps | 17.9 / 19.2 mW | 16.7 / 17.9 mW |
| Power at TT on the workload, 740 ps / 689 ps | 226.0 / 242.3 mW | 224.2 / 240.4 mW |
| Setup at SS, 740 ps / 689 ps | +61.0 / +10.0 ps | +70.1 / +19.1 ps |
| Hold at FF | +4.0 ps | +4.9 ps |
| IR drop, VDD / VSS at 689 ps | 2.17% / 2.27% | 2.17% / 2.16% |
| Insertion and skew at SS over flops and macro pins | 334 ps, 54.2 ps | 335 ps, 52.2 ps |
| `head_first` at 689 ps, base / respin1, pipe 0 / pipe 1 | +175.7 / +171.6 ps, +128.7 / +115.2 ps | +184.3 / +183.1 ps, +138.7 / +135.7 ps |

CI (`.ci/run`, which installs its packages and runs `make ci`) was timed
alone on a clean clone of b0de0e8 with an empty HOME, after the release
run: `ci: 9 passed, 0 failed` in 14.3 minutes (858 s).

**Release 1.3** stays the current release, marked on commit 7347535 (tag
release-1.3, runs/release_5.rst), **release 1.2** on 57da37d (tag release-1.2,
runs/release_3.rst), **release 1.1** on 5c3bfc3 (tag release-1.1,
runs/release_2.rst) and **release 1.0** on 8043810 (tag release-1.0,
runs/release_1.rst). `make signoff` on any of these commits still rebuilds
it.

Open:

* The timing models of the release 1.4 layout give `m_exc_tready` a setup
  0.74 ps (SS) and 0.58 ps (TT) away from the flat block's, beyond the port
  check's 0.5 ps bar, on all three layouts. Its worst path runs from the
  input buffer through five gates and a hold buffer into
  `u_exc_out.valid` and keeps 84 ps of setup at SS at 740 ps; every other
  input agrees within 0.05 ps. The cause is not traced, so `make signoff`
  ends with exit 2 and release 1.4 is not marked.
* The leaf wiring of the clock is not shortened by placement. The one way
  tried (runs/hold_2.rst, h5) cost more hold buffers and skew than the
  0.85 pF of leaf wire it saved.
* A memory stands up to 18 ps later than its skew floor allows, since a
  delay cell is 23 ps and the size of its head reaches about 5 ps before
  the memory's clock pin sees a slower edge than the limit.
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
