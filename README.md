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
SS, 0.63 V, 100 C), with 25 SRAM macros and about 55,000 cells.

![Routed layout](doc/layout.png)

## Targets and results

The targets of the specification are listed below against the results of
the whole sign-off run signoff_4 (runs/signoff_4.rst) on the layout of commit
986837d, and of the project's own checks on the same layout.

| Target | Specification | Result | Measured by |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 740 ps, 25 ps uncertainty | -1.0 ps at 1 of 41,983 endpoints (listed); every other setup item passes | sign-off, slack |
| Hold at SS, TT and FF | 10 ps uncertainty | +11.0 ps worst, at FF | sign-off, slack |
| APB clock and scan shift | 100 MHz, asynchronous | met in func and shift | sign-off, slack |
| Port budgets | requests 300 ps, results 370 ps, exceptions 330 ps, APB 4.5 ns | met; port registers within 12.4 ps of the mean arrival | sign-off, sdc and clocks |
| Core insertion delay | at most 380 ps | 302 ps (sign-off), 324 ps at SS over flops and macro pins | sign-off, clocks; scripts/clock_report.tcl |
| Core skew | at most 60 ps | 35.5 ps (sign-off), 47 ps at SS, 32 at FF | sign-off, clocks; scripts/clock_report.tcl |
| Outline | near 2:1 at 63% | 340.25 x 186.30 um (1.83:1), 63.6% placed | scripts/check_floorplan.tcl |
| Pin sides, layers | requests west, results east, APB and scan south; M1 to M7 | as specified; signals on M2 to M7 | scripts/check_floorplan.tcl |
| SLVT share | at most 32% of cells | 6.1% | scripts/cell_report.tcl |
| Static IR drop | 3% per rail | VDD 2.84%, VSS 2.65% | sign-off, ir |
| Throughput, two passes a request | at least 880 requests per 1,000 cycles | 974 (half 1-pass, half 3-pass), 960 (2/3 1-pass, 1/3 4-pass) | testbench |
| Direct hit without contention | at most 40 cycles | 28 | testbench |
| Four-pass request | within the 128 reorder entries | 103 cycles | testbench |
| Size | about 78,000 cells, 25 macros | 55,341 cells, 25 macros | synthesis |
| Scan | full scan, 16 chains, clock gating | 18,847 scan flops on 16 chains, shift simulated; 81 clock gates (1,393 after cloning) | scripts/scan_chains.py and the scan bench |
| DRC, LVS, routing | no class beyond a stock block's | 0 router violations, drc and lvs pass | sign-off |
| Respin by metal only | layer XOR identical below M1 | not started | |

Power on the workload is 228 mW (sign-off, power, at TT). Figures on paths
through the SRAM macros, and the power and IR drop, are estimates, because
the macros' views are abstract and typical only.

## Status

The design is not signed off. The last whole sign-off run (signoff_4) gives
SIGNOFF OPEN: every check passes but one setup endpoint at SS, which misses by
1.0 ps and stands in signoff/pending with its cause. The RTL is frozen from
that run on, with the outline above (doc/specification.rst, section on the
floorplan).

Closed: the RTL and its testbench (eleven runs, 100% line and branch
coverage, 29 of 30 and 20 of 20 mutants caught), equivalence of the routed
netlist with the RTL, crossings, gate-level simulation, the layout through
detailed routing with no router violation, DRC and LVS as far as the kit
allows, hold at every corner, clock insertion and skew, port budgets, IR drop
and the own checks (floorplan, cells, clock, scan shift, reset state).

Open:

* Setup at SS on one read-cycle path of trie level 4 in pipe 1, -1.0 ps
  (runs/signoff_4.rst). It waits for an ECO against the sign-off parasitics.
* The respin (the eight-grant merge rule and the blackhole target type), its
  ECO scripts, spare-cell map and layer XOR are not started. The base carries
  832 spare cells in 64 groups and an 11-entry recirculation queue for it.
* One mutant survives (rtl/rru_cfg_sync.sv line 46), which only an APB master
  that skips the setup phase can reach.
* The fakeram macros have abstract, typical-only views, so timing through
  them, power and IR drop are estimates, and LVS sees them as black boxes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | top-level testbench, reset and scan benches, macro models |
| `model/` | Python reference model, throughput model and case generator |
| `tests/cases/` | test inputs written by `model/make_cases.py` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout flow settings and scripts (floorplan, grid, scan, clock tree, routing, ECO) |
| `scripts/` | own checks: floorplan, cells, clock, scan chains |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `tools/` | the tool layer: commands, synthesis script, tool versions |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |

## Building and testing

The project needs the installed tools that `tools/README.rst` lists,
OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`), and the
machine's `signoff` command, which is the project's sign-off.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, bench, mutants and coverage, the full-size flow through detailed routing, floorplan and scan checks, early sign-off, equivalence and layout checks |
| `make synth floorplan place cts route gds` | the layout flow, stage by stage |
| `make signoff` | the whole sign-off run and the own checks |
