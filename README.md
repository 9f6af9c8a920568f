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

![Routed layout of the base](doc/layout.png)

## Targets and results

The targets of the specification are listed below against the release
sign-off of release 1.6: plain `make signoff` on a clean clone of commit
49bc204 (runs/release_9.rst), whose layouts are byte for byte those of the
recording in runs/signoff.csv, and the project's own checks on the same
layouts. Where the respin revisions read the same as the base, the base's
column holds for them.

| Target | Specification | 1.35 GHz, base | 1.45 GHz, base | Respin revisions | Measured by |
|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 740 ps and 689 ps, 25 ps uncertainty | +70.6 ps | +19.6 ps | respin1 +70.1 / +19.1 ps, respin +70.3 / +19.3 ps (740 / 689 ps) | sign-off, slack |
| Hold at SS, TT and FF | 10 ps uncertainty | +4.9 ps worst, at FF (the same at both grades) | +4.9 ps worst, at FF | +4.9 ps | sign-off, slack |
| Hold at the inputs | minimum delay 0 from the mean clock arrival | +7.98 ps worst at FF without port drivers (scan_in[7]); every input, clock, corner and mode, scan_en in shift included | the same | respin1 +9.13 ps, respin +9.13 ps | make check-input-hold |
| `head_first` reserve for the first respin change | at least 140 ps at 689 ps | +232.7 / +237.7 ps (pipe 0 / pipe 1) | +181.7 / +186.7 ps | respin1 keeps +79.5 / +89.0 ps at 689 ps, respin +80.5 / +89.1 ps | scripts/respin_slack.tcl on the databases of the recording in runs/release_9.rst, which the release run rebuilt byte for byte |
| APB clock and scan shift | 100 MHz, asynchronous | met in func and shift, scan_en timed in shift into both clocks | met | met | sign-off, slack |
| Port budgets | requests 300 ps, results 370 ps, exceptions 330 ps, APB 4.5 ns | met; port registers within 17.4 ps of the mean arrival | met | met | sign-off, sdc and clocks |
| Core insertion delay | at most 380 ps | 308 ps (sign-off), 327 ps at SS over flops and macro pins | the same | the same | sign-off, clocks; scripts/clock_report.tcl |
| Core skew | at most 60 ps | 32.8 ps (sign-off), 52 ps at SS over flops and macro pins, 38 at FF, 42 at TT | the same | the same | sign-off, clocks; scripts/clock_report.tcl |
| Outline | near 2:1 at 63%, 340.254 x 186.300 um frozen | 340.25 x 186.30 um (1.83:1), 63.5% placed, 64.6% in the final layout | the same | unchanged (frozen) | scripts/check_floorplan.tcl, scripts/cell_report.tcl; sign-off, goals and frozen |
| Pin sides, layers | requests west, results east, APB and scan south; M1 to M7 | as specified; signals on M2 to M7 | the same | unchanged (frozen) | scripts/check_floorplan.tcl |
| SLVT share | at most 32% of cells | 11.1% | the same | the same | scripts/cell_report.tcl |
| Power on the workload at TT | estimate | 223.0 mW | 239.1 mW | 223.0 / 239.2 mW | sign-off, power |
| Static IR drop | 3% per rail | 2.33% (VSS; VDD 2.24%) | 2.49% (VSS; VDD 2.40%) | 2.33% at 740 ps, 2.50% at 689 ps | sign-off, ir |
| Throughput, two passes a request | at least 880 requests per 1,000 cycles | 974 (half 1-pass, half 3-pass), 960 (2/3 1-pass, 1/3 4-pass) | the same in cycles | the same | testbench |
| Direct hit without contention | at most 40 cycles | 28 | 28 | 28 | testbench |
| Four-pass request | within the 128 reorder entries | 103 cycles | 103 cycles | 103 cycles | testbench |
| Size | about 78,000 cells, 25 macros | 55,787 synthesized, 66,473 placed, 25 macros | the same | 0 cells added, removed, moved or resized | synthesis; sign-off, frozen and goals |
| Scan | full scan, 16 chains, clock gating | 18,864 scan flops on 16 chains, shift simulated | the same | the same, with 10 used spare flops | scripts/scan_chains.py and the scan bench |
| DRC, LVS, routing | no class beyond a stock block's | 0 router violations, drc and lvs pass | the same | the same | sign-off |
| Respin by metal only | spares only, under 30 gates a change, layer XOR identical below M1 | | | respin1: 26 gates, XOR identical on 40 layers; respin: 26 and 10 gates | scripts/spare_map.py, scripts/layer_xor.py; sign-off, frozen |
| Verification | bench, coverage, mutants, gate-level runs | 11 runs in the sign-off list (the trie depth, the APB crossing against core resets and the response hold in one; the two reset-pair tests inside short_core_reset and apb_reset), coverage and mutants pass | the same at 689 ps | 13 runs, the grant bench under the merge watch, the blackhole case in respin | sign-off, bench, coverage, mutants, gatesim; make respin |
| Equivalence | routed netlist equal to the RTL | routed against synthesized proved by sign-off; RTL against synthesized by `make equivalence` (a CI step) | the same | the respins' three-job proof | sign-off, equiv and rtl; make equivalence, make respin-equivalence |

Power and the IR drop are estimates: the macros' views are abstract and
typical only, and the sign-off's power analysis adds each macro's Liberty
power to the specification's per-macro figure, which scales with the
frequency, so the IR drop figure carries both. Figures on paths through the
SRAM macros rest on the same views with a 10% derate. The block has one
level, so flat timing across a hierarchy does not apply to it.

## Status

**Release 1.6 is signed off** on commit 49bc204 (tag release-1.6,
runs/release_9.rst): plain `make signoff` on a clean clone of 49bc204 gave
SIGNOFF PASS for all six configurations under the release bars, each with
its record check passing against runs/signoff.csv, and the project's own
checks and the hand-off views of all three layouts passed. The targets
table above gives its figures.

Release 1.6 is release 1.5 with the APB crossing mended for the two cases
in which an access could still be performed on the registers as reset:

* Two core resets close together: a taken flag raised for a first reset
  cleared the notice of a second one before the pclk side could have seen
  it. A core reset inside an APB reset: a flag raised while the core was in
  reset cleared the notice as it left reset. The core's notice is now a
  toggle that the pclk side copies into its taken flag; the core inverts it
  only once it has seen the previous value taken, and only the take of the
  latest value ends the refusal. An APB reset clears the flag through a
  restart that the core echoes while it holds the notice at zero
  (specification, APB crossing; 8a4513a, runs/crossing_2.rst).
* The window in which an access after a reset may be refused stays four
  pclk and four clk cycles after a single core reset. It is eight and eight
  for a core reset that follows another within that time, and runs until
  eight pclk and twelve clk cycles after the APB side leaves reset when a
  core reset meets an APB reset, as at power-up (interface, First transfer
  after a reset).
* Both `head_pop` drivers take the four-times cell of their kind after the
  floorplan and are held against repair, since the respin's spare gates
  double their load, and the ECO's hold branch step leaves held cells out
  (0f65acc).
* The bench runs `core_reset_pair` and `apb_reset_in_core_reset` fail on
  the RTL of release 1.5 and pass on the mended RTL (1ece749, e164519).
  The bench's first access after power-up waits out the window above
  (bee9cd0), and the bench's APB master drives the bus 0.1 ns after the
  pclk edge (bed8838), so that the sign-off's gate-level runs of the
  synthesized netlist sample it at the next edge as the other simulations
  do. The first release run of these layouts, on e164519
  (runs/release_8.rst), failed on gatesim at the power-up access, which hid
  the second fault, and on the record check; runs/release_9.rst gives both
  faults.

The base layout is a new run of the flow on the mended RTL, its ECO stage
included, and both respin revisions were built again on it by their
metal-change scripts. No ECO or metal-change script became unneeded.

Release 1.5 was the release 1.4 layout flow with three RTL faults mended
and `scan_en` timed in sign-off:

* A trie level that starts at key bit 256 or above read key bits again,
  because the eight-bit key position wrapped. The position now stops once
  it passes bit 127, where the window reads zeros (runs/crossing_1.rst).
* An APB access that met a short core reset could be performed after the
  reset on the cleared registers, with `pslverr` 0, and a core reset rewrote
  the response while pclk sampled it. An access now ends only once its
  handshake is back to zero, the core keeps a notice of each reset and
  refuses every request until the APB side has taken it between accesses,
  and the acknowledge and response take no core reset (specification, APB
  crossing; runs/crossing_1.rst). The bench runs trie_depth, apb_reset_cut
  and apb_response_hold fail on the old RTL and pass on the new; sign-off's
  gate-level list runs them with walk_pairs as one run, pairs_and_crossing.
* The shift mode times `scan_en` into every scan enable and clock-gate test
  enable of both clocks (runs/scan_enable_1.rst).
* The timing models' port check compares each input's setup with the other
  inputs at the models' side slew, as the model writer times it
  (runs/model_check_3.rst).
* The ECO on the routed layout puts a hold cell on the short input of a
  short path where the repair cannot put one at the end point (a memory
  address bit behind an adder whose carry comes from the decode).
* The respin grant bench runs pclk at half the core period for its
  full-queue loops (eco/README.rst).

CI (`.ci/run`, which installs its packages and runs `make ci`) passed on a
clean clone of 49bc204 with an empty HOME (`ci: 9 passed, 0 failed`, 00:05
to 00:27, beside the first half hour of the release run). CI runs no
gate-level simulation; the sign-off's gatesim check does.

Earlier releases: **release 1.5** on commit 565cbbf (tag release-1.5,
runs/release_7.rst), **release 1.3** on 7347535 (tag release-1.3,
runs/release_5.rst), **release 1.2** on 57da37d (tag release-1.2,
runs/release_3.rst), **release 1.1** on 5c3bfc3 (tag release-1.1,
runs/release_2.rst) and **release 1.0** on 8043810 (tag release-1.0,
runs/release_1.rst). `make signoff` on any of these commits still rebuilds
it. The release 1.4 layout of 45f20ad (runs/release_6.rst) was signed off
but never marked, and carries the faults that release 1.5 mends.

Open:

* An APB access that begins within four pclk and four clk cycles after the
  core leaves reset may end with `pslverr` and no effect. The window is
  eight pclk and eight clk cycles for a core reset that follows another
  within that time, and runs until eight pclk and twelve clk cycles after
  the APB side leaves reset when a core reset meets an APB reset
  (interface, First transfer after a reset). These windows are derived from
  the synchronizer latencies, and the runs check only that a write beginning
  after four pclk and four clk cycles is performed, and at power-up that the
  first access, which begins after the longer window, is. No run covers clk slower
  than pclk, and the handshake has no formal proof. In the sign-off bench
  the response watch is absent (a bench may not look inside the block), so
  there reads that end without `pslverr` after the reset began are counted,
  not judged.
* A sign-off pair of configurations takes about 45 minutes, bounded by the
  gate-level runs (42 to 45 minutes in runs/release_9.rst, 28 to 32 in
  release_7; the cause of the longer runs was not traced), so
  `make signoff` takes about two and a half hours.
* In the sign-off's gate-level runs of the synthesized netlist, whose flops
  take their clock through a continuous assignment, a change made at a
  clock edge may be sampled at that edge. The bench's APB master drives
  0.1 ns after the edge for this reason, but the stream ports are still
  driven at the `clk` edge. Those runs pass, and whether they sample the
  stream ports one cycle early was not traced.
* The bench measures an undisturbed access with an edge counter that the
  two simulators update in a different order at the same edge, so
  `short_core_reset` makes 69 trials in the simulator on the RTL and 77 in the
  sign-off's gate-level runs of the synthesized netlist.
* The leaf wiring of the clock is not shortened by placement. The one way
  tried (runs/hold_2.rst, h5) cost more hold buffers and skew than the
  0.85 pF of leaf wire it saved.
* A memory stands up to 18 ps later than its skew floor allows, since a
  delay cell is 23 ps and the size of its head reaches about 5 ps before
  the memory's clock pin sees a slower edge than the limit.
* The grant bench reaches the queue full at the limit only with the APB
  clock at half the core clock's period, since two table writes must enter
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
