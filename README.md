# Bhiwandi-PUW

Bhiwandi-PUW is a neural pileup-weighting engine for a Level-1 trigger correlator. For every neutral particle candidate it gathers the charged candidates in a cone around it, keeps the eight leading ones by pT, runs an INT8 dense network (40 inputs, 16 and 8 hidden units, one output) on their features and returns an 8-bit weight. One engine serves one detector region and keeps up with an event every 150 cycles of its 1.002 GHz clock. This repository takes the block `puw_engine` from SystemVerilog RTL to a routed layout in ASAP7 with OpenROAD-flow-scripts, with ten SRAM macros, and signs it off.

![puw_engine routed, M2 to M5 only (M2 blue, M3 green, M4 yellow, M5 orange): eight banks in two rows in the west half, the queue at the west edge, the weight memory in the east, the keep-out north of the middle](runs/clean-6-layout.png)

*The frozen RTL routed by a clean `make signoff` of commit f9e4304 (ECO stage of commit d4fd9a2), from the GDS of run clean-6, M2 to M5 only: M6 and M7 carry wide supply straps over most of the core and would hide the rest.*

**Status: SIGNOFF PASS for puw_engine (run clean-6): `make signoff` from a fresh clone with an empty build folder and twelve threads for every flow stage, stages up to the leaf split from commit f9e4304, the ECO, final stage, whole sign-off, views and our own checks from commit d4fd9a2.** Sign-off: 28 checks passed, the rest not applicable; setup +5.9 ps, hold +3.1 ps, clock slew at TT 45.7 ps, sign-off skew 60.9 ps, port skew 35.6 ps, IR drop VDD 2.30% and VSS 1.19% at the worst bump offset, power 119.2 mW. Our own checks passed (scan shift, four-state, power ratio 1.77, SLVT 27.1%, skew within the 80 ps limit). Open: the plan's 50 ps skew design target (routed skew by our own script 73.4 ps at SS, 63.8 at TT, 59.4 at FF; listed in `signoff/pending`), and the flow time on this machine (over the 4.5-hour goal). The RTL is frozen at commit 903b7a8 with `LANES` = 28. Release 1.0 is made: `signoff run --release` on the build of run clean-6 ended SIGNOFF PASS (`runs/release-1.0.rst`).

## Targets and results

Figures name the run that made them. Runs are recorded in `runs/` (table `runs/runs.csv`). Runs clean-3 and clean-4 share one routed database (as clean-1 and clean-2 did); clean-4 reran the ECO stage, the final stage and the whole sign-off on it. Timing and power figures rest on the SRAMs' typical-only views and are estimates.

| target | limit | result | run |
|---|---|---|---|
| whole sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS: 28 passed, the rest not applicable | clean-6 (d4fd9a2) |
| routed timing, every mode and corner | >= 0 | setup +5.9 ps at SS, hold +3.1 ps at FF | clean-6 (d4fd9a2) |
| static IR drop at virus power, worst bump offset | <= 2.4% per rail | pass: VDD 2.30% (16.1 mV at bank 4), VSS 1.19% (8.35 mV) at offset (45, 40) um with VSS first, the worst of the sweep on the routed database (our study 2.35%); the old grid read 3.02% there | clean-3, ir-sweep-2, clean-2 |
| slew, capacitance, fanout, port buffers | Liberty and SDC limits, a buffer at each port | pass (electrical 19 of 19); worst slew 0.300 ns at SS and 0.258 ns at FF against 0.32 ns; fanout held to 32 by the flow's constraints, not read after routing; every scan port buffered (floorplan check) | clean-4, CI replica of commit 45f584a |
| clock slew at TT | <= 60 ps | pass: 45.7 ps with the ECO leaf split (65.6 ps on one leaf net before it, clean-4) | clean-6 (d4fd9a2) |
| core-domain clock skew, macro pins included, own check | <= 80 ps (plan 50 ps) | SS 73.4, TT 63.8, FF 59.4 ps on the routed database; sign-off 60.9 ps; the plan's 50 ps is missed (pending) | clean-6 (d4fd9a2) |
| detailed routing | no violation | 0 violations after seven passes in 51 min on 12 threads (34.1 GB); with the first grid candidate's macro M6 the router stalled at 92 (grid-2) | clean-3, grid-2 |
| flow from an empty build folder | under 4.5 h | 1 h 28 min (5,252 s) to the final database, then about 20 min for the whole sign-off (clean-3); on this session's slower machine 3 h 16 min to the routed database and 4 h 37 min with the leaf split, before the swaps (clean-6, stopped): over the goal here | clean-3, clean-6 |
| routing, LVS, DRC | pass | pass (LVS traces metal and vias to cell pins, since the kit has no device deck) | clean-6 (d4fd9a2) |
| virus power | estimate | 119.2 mW at TT, 96.8 mW of it in the macros | clean-6 (d4fd9a2) |
| virus to workload cell power | >= 1.2 | 1.768 (28.6 mW against 16.2 mW) on the final netlist | clean-6 (d4fd9a2) |
| latency, neutral to weight | <= 68 cycles | 54 cycles | clean-6 (d4fd9a2) |
| mean cycles per event | <= 150 | 145 | clean-6 (d4fd9a2) |
| bench, coverage, mutants | pass | pass: lines 100%, branches 99.7%, control mutants 95% (19 of 20) | clean-6 (d4fd9a2) |
| netlist against the RTL, against synthesis, gate-level bench, structure, crossings | pass | pass on the routed netlist | clean-6 (d4fd9a2) |
| outline | 3:2, 52% starting utilization | 205.362 x 136.890 um (die 28,112 um2), 55.3% after routing | clean-4 |
| keep-out, pin sides, macro orientation, layers, scan chains, scan port buffers | as the plan | 20 of 20 passed | floorplan check, CI replica of commit 45f584a |
| constraints by mode | no unconstrained endpoint, no unmatched name | pass | clean-6 (d4fd9a2) |
| SLVT share of cells | <= 35% | 27.10% | clean-6 (d4fd9a2) |
| scan shift through every chain | 16 chains, none changing clock | SCAN PASS: 16 chains, flush and 528 random bits intact, on the final netlist | clean-6 (d4fd9a2) |
| four-state reset check | no unknown control output | pass | clean-6 (d4fd9a2) |
| cells | ceiling 100,000 | 80,628 placed | clean-4 |
| CI (`make test` on a clean clone, empty HOME) | about 20 minutes | pass in 991 s (commit b2d38b0), 1,353 s (commit 45f584a), 806 s (commit 6b81b3e) and 1,696 s (commit 4c7f9ac), each beside other runs | CI replicas |

## What is closed

- **IR drop at the worst bump offset:** sign-off `ir` passes, VDD 2.30% and VSS 1.19% at (45, 40) um with VSS first (run clean-3), the worst offset of the sweep on that routed database (run ir-sweep-2).
- **Whole sign-off:** SIGNOFF PASS from the clean build of run clean-6 (commit d4fd9a2): setup +5.9 ps, hold +3.1 ps, clock slew at TT 45.7 ps; release 1.0 made on it (`runs/release-1.0.rst`).
- **Own skew check:** within 80 ps at SS, TT and FF on the routed database (run clean-6).
- **Views, virus stimulus, IR maps, scan shift, four-state check:** built or passing on the build of run clean-6; CI replica of commit 4c7f9ac passed.

## What is open

- **Flow time.** Run clean-6 took 3 h 16 min to the routed database on this machine (15 cores at 2.0 GHz) against 1 h 18 min for the same stages and router passes in clean-3, and the split's incremental route took 80 minutes, so `make signoff` here is over the 4.5-hour goal.
- **M9 width in the earlier runs.** Until commit 06d3715, M9 straps were 3 um wide, over the 2 um maximum of the kit's rule M9.W.5; the DRC check as coded only flags shapes over 4 um, so runs clean-1 and clean-2 passed it. The grid now keeps M9 at 2 um (run ir-grid-1).
- **IR margin.** At the worst offset the block alone takes 2.30% of the 2.4% (sign-off) and 2.35% by our study; at 1.25 times virus power that is about 2.88% of the die's 3% budget on VDD (integration notes). The sweep's steps are 10 um, then 5 um round the three worst cases; offsets in between were solved only near (45, 40) um (run ir-grid-1).
- **Skew target.** Skew meets the 80 ps limit but not the plan's 50 ps design target after three attempts (cluster diameter 40 um in whole-1, 20 um in closure-2, far sinks moved in closure-3 and clean-1), nor after the ECO's macro clock and clock leaf steps (73.7 ps at SS in clean-4); see `signoff/pending`.
- **Size.** The design is larger than the statement of work's 50,000 cells. Synthesis gives about 80,000 at 28 lanes, the smallest lane count, and the plan's size table compares every unit with its estimate.
- **Mutants.** Three mutants of the last draw survive. The verification plan names them with their reasons.
- **Core reset during a register access.** From the RTL, an access acknowledged just before a core reset can be executed again after it. No bench run covers it, and the integration notes ask for an idle register port around a core reset.
- **Views.** `make signoff` rebuilt the views on the database of run clean-4; the model comparison of the integration notes was not repeated on them and still comes from run views-2 (the old grid). The clock insertion measured from the pin, the pin positions and the scan-chain figures of the integration notes come from earlier runs.

## Building and testing

The tools come from the machine: OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 kit. The sign-off tool `signoff` (version 1.6d) is required as well, since only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command (CI): model self-test, case regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make final` | the flow to the routed database and GDS in `build/puw_engine` |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views` |
| `make signoff` | everything from a clean checkout, then the whole sign-off run and our own checks |
| `make cases` | regenerates the bench's command files from the reference model |
| `make virus` | the power-virus bench run on a netlist, written as SAIF activity for the die's own power and IR runs |
| `make ir-sweep`, `make ir-bumps` | our own IR study over one period of the bump array in x and y, and the bump file at its worst offset |
| `make clock-leaves` | span, reach and worst slew of every clock leaf net on the routed database |
| `make congestion-map`, `make violation-map` | routing heat map at global route, and the router's violations after a pass |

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
