# Bhiwandi-PUW

Bhiwandi-PUW is a neural pileup-weighting engine for a Level-1 trigger correlator. For every neutral particle candidate it gathers the charged candidates in a cone around it, keeps the eight leading ones by pT, runs an INT8 dense network (40 inputs, 16 and 8 hidden units, one output) on their features and returns an 8-bit weight. One engine serves one detector region and keeps up with an event every 150 cycles of its 1.002 GHz clock. This repository takes the block `puw_engine` from SystemVerilog RTL to a routed layout in ASAP7 with OpenROAD-flow-scripts, with ten SRAM macros, and signs it off.

![puw_engine after the clock tree: M1 rails, the macros' M4, M7 and M9 straps; eight banks in two rows in the west half, the queue at the west edge, the weight memory in the east, the keep-out north of the middle](runs/release-cts-floorplan.png)

*The frozen RTL after the clock tree (run release-cts). Detailed routing is not finished, so no routed picture exists yet.*

**Status: not signed off.** The RTL is frozen at commit 903b7a8 with `LANES` = 28. The bench, coverage and mutant checks of the sign-off tool pass on it, and its placement meets the core clock at the slow corner. The routed database, the whole sign-off run and the final IR figure are still open (see below and `signoff/pending`).

## Targets and results

Figures name the run that made them. Runs are recorded in `runs/` (table `runs/runs.csv`). Timing and power figures rest on the SRAMs' typical-only views and are estimates.

| target | limit | result | run |
|---|---|---|---|
| core clock at SS with OCV, placed | 0.998 ns, WNS >= 0 | +13.0 ps, TNS 0, at global placement | place-2 |
| core clock after the tree, setup and hold | >= 0 | +4.06 ps setup, +10.0 ps hold (flow constraints, estimate) | release-cts |
| core clock at global route, setup and hold | >= 0, no overflow | +0.47 ps setup, +9.51 ps hold, 0 overflow (estimate) | release-cts |
| routed timing, every mode and corner | >= 0 | open: detailed routing not finished | |
| latency, neutral to weight | <= 68 cycles | 54 cycles | sign-off `bench` |
| mean cycles per event | <= 150 | 145 | sign-off `bench` |
| bench, coverage, mutants | pass | pass: lines 100%, branches 99.4%, mutants 27 of 30 and 19 of 20 | sign-off `--only lock,design,bench,coverage,mutants` |
| outline | 3:2, 52% starting utilization | 205.362 x 136.890 um, 52.07% | place-2 |
| keep-out, pin sides, macro orientation, layers, scan chains | as the plan | 19 of 19 passed | floorplan check, place-2 and release build |
| constraints by mode | no unconstrained endpoint, no unmatched name | pass | `signoff --early`, place-2 |
| core-domain clock skew, macro pins included | <= 80 ps (plan 50 ps) | 68.5 ps | release-cts |
| SLVT share of cells | <= 35% | 27.05% after the tree | release-cts |
| cells | ceiling 100,000 | 79,577 after the tree | release-cts |
| static IR drop at virus power | <= 2.4% per rail | 1.75% (VDD) at the worst of four bump offsets, 1.97% over an x sweep, estimate | ir-study |
| virus to workload cell power | >= 1.2 | 1.597, estimate on the first placement's netlist | ir-study |
| scan shift through every chain | 16 chains, none changing clock | SCAN PASS: 16 chains, 7,998 flops, flush and random pattern intact, on the netlist after the tree | release-cts |
| four-state reset check | no unknown control output | pass | `make check-four-state` |
| DRC, LVS, antennas, whole sign-off | clean, SIGNOFF PASS | open | `signoff/pending` |

## What is open

The design is larger than the statement of work's 50,000 cells: synthesis gives about 81,000 at 28 lanes, the smallest lane count, and the plan's size table compares every unit with its estimate. The routed database, the GDS, the ECO stage on it, the hand-off views and the whole sign-off run are not done yet. A first run of the pre-freeze RTL reached global routing without overflow but was still in its second detailed-routing pass, with 13,935 violations at 60%, when it was stopped (run full-1). `signoff/pending` lists each open check with the figures known so far. Three mutants of the last draw survive and one more is equivalent from an all-ones start; the verification plan names them.

## Building and testing

The tools come from the machine: OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 kit. The sign-off tool `signoff` (version 1.6d) is required as well, since only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command (CI): model self-test, case regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make final` | the flow to the routed database and GDS in `build/puw_engine` |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | everything from a clean checkout, then the whole sign-off run and our own checks |
| `make cases` | regenerates the bench's command files from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from committed files. Each flow stage is redone only when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | behavioural models of the three SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per mode (`func`, `scan_shift`, `mbist`) and the flow's SDC |
| `flow/` | ORFS configuration and our hook scripts, stage by stage |
| `scripts/` | our own checks: floorplan, clock skew, SLVT share, power ratio, scan shift, four-state reset, IR maps |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the plan (specification), interface, verification plan, design review and integration notes |
| `runs/` | the table of runs, run records and pictures |
