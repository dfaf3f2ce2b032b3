# Bhiwandi-PUW

Bhiwandi-PUW is a neural pileup-weighting engine for a Level-1 trigger correlator. For every neutral particle candidate it gathers the charged candidates in a cone around it, keeps the eight leading ones by pT, runs an INT8 dense network (40 inputs, 16 and 8 hidden units, one output) on their features and returns an 8-bit weight. One engine serves one detector region and keeps up with an event every 150 cycles of its 1.002 GHz clock. This repository takes the block `puw_engine` from SystemVerilog RTL to a routed layout in ASAP7 with OpenROAD-flow-scripts, with ten SRAM macros, and signs it off.

![puw_engine routed, M2 to M7 only (M2 blue, M3 green, M4 yellow, M5 orange, M6 red, M7 violet): eight banks in two rows in the west half, the queue at the west edge, the weight memory in the east, the keep-out north of the middle](runs/release-1-layout.png)

*The frozen RTL routed, from the release run's GDS (run release-1).*

**Status: not signed off.** The RTL is frozen at commit 903b7a8 with `LANES` = 28, and the bench, coverage and mutant checks of the sign-off tool pass on it. The release run (`make signoff` on a clean checkout of commit 408f997) routed the design with no violation but stopped in its ECO stage. Its routed database and GDS pass sign-off's placement, macro, grid, routing, antenna, corner, parasitics, LVS and sampled DRC checks, miss setup by 39.0 ps at SS, and miss slew limits and port buffers. The ECO stage no longer crashes (commit 05ca806), and its five Vt swaps meet setup, but it leaves 16 nets open, so it needs a detailed route of its own (run release-1). Since commit 379fb36 synthesis maps register arrays to flip-flops before the memory passes, so that the `rtl` check can pair the netlist's registers with the RTL's (run rtl-check-1). That netlist has reached global route (run arrays-1) but has not been routed. No whole sign-off run has been made yet (see below and `signoff/pending`).

## Targets and results

Figures name the run that made them. Runs are recorded in `runs/` (table `runs/runs.csv`). Timing and power figures rest on the SRAMs' typical-only views and are estimates.

| target | limit | result | run |
|---|---|---|---|
| core clock at SS with OCV, placed | 0.998 ns, WNS >= 0 | +13.0 ps, TNS 0, at global placement | place-2 |
| core clock after the tree, setup and hold | >= 0 | +10.18 ps setup, +10.01 ps hold (flow constraints, estimate) | arrays-1 |
| core clock at global route, setup | >= 0, no overflow | +0.67 ps setup, 0 overflow (estimate) | arrays-1 |
| detailed routing, antennas | no violation | 0 violations after eight passes in 3 h 8 min, 0 antenna violations | release-1 |
| routed timing, every mode and corner | >= 0 | -39.0 ps at SS in func and mbist (15 endpoints), hold met; the ECO's Vt swaps pass `slack` but leave 16 nets open | release-1 |
| slew and port buffers | Liberty and SDC limits | open: 67 pins over 0.32 ns at SS (worst 0.350 ns), 3 clock pins over 60 ps at TT, 7 scan ports unbuffered | release-1 |
| LVS, DRC | pass | pass without the ECO (LVS traces metal and vias to cell pins, since the kit has no device deck; DRC ran on 59 of 294 windows); 16 open nets after the ECO | release-1 |
| power, gate-level bench, netlist against synthesis | pass | pass on the routed netlist after the ECO (power an estimate) | release-1 |
| latency, neutral to weight | <= 68 cycles | 54 cycles | sign-off `bench` |
| mean cycles per event | <= 150 | 145 | sign-off `bench` |
| bench, coverage, mutants | pass | pass: lines 100%, branches 99.4%, mutants 27 of 30 and 19 of 20 | sign-off `--only lock,design,bench,coverage,mutants` |
| outline | 3:2, 52% starting utilization | 205.362 x 136.890 um (die 28,112 um2), 52.26% | arrays-1 |
| keep-out, pin sides, macro orientation, layers, scan chains | as the plan | 19 of 19 passed | floorplan check, arrays-1 |
| constraints by mode | no unconstrained endpoint, no unmatched name | pass | `signoff --early`, arrays-1 |
| netlist against the RTL | `rtl` passes | 8,449 of 8,459 registers proved and the rest equal in 64 random runs, all 1,577 macro inputs, on the synthesized netlist | rtl-check-1 |
| netlist after layout against synthesis, gate-level bench, structure, crossings | pass | pass on the release netlist after global routing, before the array fix | rtl-check-1 |
| core-domain clock skew, macro pins included | <= 80 ps (plan 50 ps) | 57.6 ps | arrays-1 |
| SLVT share of cells | <= 35% | 27.16% at global route | arrays-1 |
| cells | ceiling 100,000 | 80,418 at global route | arrays-1 |
| static IR drop at virus power | <= 2.4% per rail | 1.75% (VDD) at the worst of four bump offsets, 1.97% over an x sweep, estimate | ir-study |
| virus to workload cell power | >= 1.2 | 1.597, estimate on the first placement's netlist | ir-study |
| scan shift through every chain | 16 chains, none changing clock | SCAN PASS: 16 chains, 7,998 flops, flush and random pattern intact, on the netlist after the tree | release-cts |
| four-state reset check | no unknown control output | pass | `make check-four-state` |
| IR drop on the routed layout, whole sign-off | SIGNOFF PASS | open | `signoff/pending` |

## What is open

The design is larger than the statement of work's 50,000 cells: synthesis gives about 81,000 at 28 lanes, the smallest lane count, and the plan's size table compares every unit with its estimate. The release run took 75 minutes to global route and 3 hours 8 minutes in the detailed router (29.5 GB at its peak), and its ECO stage then crashed, so `make signoff` ended with exit status 2 after 4 hours 45 minutes. The finishing stage and sign-off check groups were run by hand on its database after the ECO fix. A whole sign-off run, DRC, power and IR drop on a routed layout, the hand-off views and our own checks on the final netlist are still to do, on a layout of the current synthesis. Slew needs a repair after routing, and the scan stitch must buffer the scan ports (run release-1). `signoff/pending` lists each open check with the figures known so far. Three mutants of the last draw survive and one more is equivalent from an all-ones start; the verification plan names them.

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
