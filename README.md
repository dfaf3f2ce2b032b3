# Bhiwandi-PUW

Bhiwandi-PUW is a neural pileup-weighting engine for a Level-1 trigger correlator. For every neutral particle candidate it gathers the charged candidates in a cone around it, keeps the eight leading ones by pT, runs an INT8 dense network (40 inputs, 16 and 8 hidden units, one output) on their features and returns an 8-bit weight. One engine serves one detector region and keeps up with an event every 150 cycles of its 1.002 GHz clock. This repository takes the block `puw_engine` from SystemVerilog RTL to a routed layout in ASAP7 with OpenROAD-flow-scripts, with ten SRAM macros, and signs it off.

![puw_engine routed, M2 to M7 only (M2 blue, M3 green, M4 yellow, M5 orange, M6 red, M7 violet): eight banks in two rows in the west half, the queue at the west edge, the weight memory in the east, the keep-out north of the middle](runs/whole-1-layout.png)

*The frozen RTL routed, from the GDS of run whole-1.*

**Status: not signed off (SIGNOFF OPEN).** The RTL is frozen at commit 903b7a8 with `LANES` = 28. The whole sign-off run on the routed layout of the current flow (commit 69df22e, run whole-1) passed 26 checks, among them slack in every mode at every corner, routing, LVS, DRC, power and IR drop at virus power, and the logic checks against the RTL. Two checks are open and listed in `signoff/pending`. Electrical misses Liberty's slew limit on 29 pins behind one 80-load net, and seven scan ports have no buffer. Clocks misses the 60 ps clock slew limit on 5 of 8,006 clock pins of one leaf net. Both need changes before routing. `make signoff` has been run once from a clean checkout (run release-1, commit 408f997), and it stopped in the ECO stage of that time, which has since been rewritten (run eco-2).

## Targets and results

Figures name the run that made them. Runs are recorded in `runs/` (table `runs/runs.csv`). Timing and power figures rest on the SRAMs' typical-only views and are estimates.

| target | limit | result | run |
|---|---|---|---|
| whole sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, clocks and electrical open | whole-1 |
| routed timing, every mode and corner | >= 0 | setup +10.3 ps (func and mbist at SS), hold +5.4 ps (FF) | whole-1 |
| detailed routing, antennas | no violation | 0 violations after eight passes in 3 h 11 min (28.9 GB), 0 antenna violations | whole-1 |
| routing, LVS, DRC | pass | pass (LVS traces metal and vias to cell pins, since the kit has no device deck; DRC ran on 59 of 294 windows) | whole-1 |
| slew and port buffers | Liberty and SDC limits, a buffer at each port | open: 29 pins over 0.32 ns at FF, 8 at SS (worst 0.331 ns), all in `u_weights`; 7 scan ports unbuffered | whole-1 |
| clock slew at TT | <= 60 ps | open: 5 of 8,006 clock pins over, worst 68.0 ps | whole-1 |
| core-domain clock skew, macro pins included | <= 80 ps (plan 50 ps) | 57.6 ps after the tree (own script), 50.3 ps routed (sign-off) | arrays-1, whole-1 |
| static IR drop at virus power | <= 2.4% per rail | VDD 2.10% (14.7 mV), VSS 1.56% (10.9 mV), maps `runs/whole-1-ir-*.png` | whole-1 |
| virus power | estimate | 119.1 mW at TT, 96.8 mW of it in the macros | whole-1 |
| latency, neutral to weight | <= 68 cycles | 54 cycles | whole-1 |
| mean cycles per event | <= 150 | 145 | whole-1 |
| bench, coverage, mutants | pass | pass: lines 100%, branches 99.4%, mutants 27 of 30 and 19 of 20 | whole-1 |
| netlist against the RTL, against synthesis, gate-level bench, structure, crossings | pass | pass on the routed netlist; `rtl` rests 10 of 26,678 compare points on 20,000 random cycles | whole-1 |
| outline | 3:2, 52% starting utilization | 205.362 x 136.890 um (die 28,112 um2), 52.26% | arrays-1 |
| keep-out, pin sides, macro orientation, layers, scan chains | as the plan | 19 of 19 passed | floorplan check, arrays-1 |
| constraints by mode | no unconstrained endpoint, no unmatched name | pass | whole-1 |
| SLVT share of cells | <= 35% | 27.16% | whole-1 |
| virus to workload cell power | >= 1.2 | 1.767 (28.5 mW against 16.2 mW) on the final netlist | whole-1 |
| scan shift through every chain | 16 chains, none changing clock | SCAN PASS: 16 chains, 7,994 flops, flush and random pattern intact, on the final netlist | whole-1 |
| four-state reset check | no unknown control output | pass | whole-1 |
| cells | ceiling 100,000 | 80,418 | whole-1 |

## What is open

- **Slew and port buffers.** The worst slew pins hang on one inverter in `u_weights` with 80 loads, because neither Liberty nor the flow's constraints limit fanout. The scan ports are unbuffered because the flow buffers ports before the scan stitch connects them. The fixes are a fanout limit in the flow's constraints and buffers placed by the scan stitch. Both change the placement, so they need a new routed run.
- **Clock slew.** One leaf net of the register-domain tree reaches a sink 50 um from its buffer (run whole-1). The tree builder's clustering lets clusters grow in x on a tree that is wider than tall.
- **Skew target.** Skew meets the 80 ps limit but not the plan's 50 ps.
- **Release run.** `make signoff` from a clean checkout takes about five and a half hours here, three of them in the detailed router. The one run so far (run release-1, commit 408f997) stopped in the ECO stage of that time. The layout of run whole-1 came from the same stages in a kept build, and a clean run of the current commit is still to be made.
- **Size.** The design is larger than the statement of work's 50,000 cells. Synthesis gives about 80,000 at 28 lanes, the smallest lane count, and the plan's size table compares every unit with its estimate.
- **Mutants.** Three mutants of the last draw survive, and one more is equivalent from an all-ones start. The verification plan names them.

## Building and testing

The tools come from the machine: OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 kit. The sign-off tool `signoff` (version 1.6d) is required as well, since only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command (CI): model self-test, case regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make final` | the flow to the routed database and GDS in `build/puw_engine` |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | everything from a clean checkout, then the whole sign-off run and our own checks |
| `make cases` | regenerates the bench's command files from the reference model |

`build/` may be a link to a cache folder; every result is rebuilt from committed files. Each flow stage is redone only when the content of its inputs changes. `runs/signoff.csv` is written by the whole run's `--record` and committed with the run record.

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
