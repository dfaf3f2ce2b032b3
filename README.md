# Bhiwandi-PUW

Bhiwandi-PUW is a neural pileup-weighting engine for a Level-1 trigger correlator. For every neutral particle candidate it gathers the charged candidates in a cone around it, keeps the eight leading ones by pT, runs an INT8 dense network (40 inputs, 16 and 8 hidden units, one output) on their features and returns an 8-bit weight. One engine serves one detector region and keeps up with an event every 150 cycles of its 1.002 GHz clock. This repository takes the block `puw_engine` from SystemVerilog RTL to a routed layout in ASAP7 with OpenROAD-flow-scripts, with ten SRAM macros, and signs it off. Release 1.0 is the frozen design; release 1.1 is its first functional ECO, `puw_engine_eco1`, made on release 1.0's routed database; release 1.2, `puw_engine_rev2`, is a new layout of release 1.1's function with a designed clock tree, in the same outline and pins; release 1.3, `puw_engine_rev3`, is release 1.2's layout flow on release 1.1's function with three mends (the phi window follows the ring at `PHI_ORIGIN`, a register request withdrawn while both resets meet is not executed, and `scan_en` is timed in scan shift).

![puw_engine, release 1.1: standard cells coloured by unit, the ten SRAM macros outlined with their row cut, the hatched keep-out north of the middle](runs/release-1.1-units.png)

*Release 1.1 (run clean-7): the eight charged banks in two rows and the queue at the west edge, the weight memory in the east, the frontend (orange) in the west half, the network (blue) around the weight memory, the register file (green) south and west of it. Drawn from the final database by `scripts/unit_picture.py`; the routed picture of each release is in its run record.*

**Status.** Not signed off as the statement of work defines it. That asks for one `make signoff` of one commit, from a clean checkout in an empty build folder, that ends SIGNOFF PASS at all four levels with our own checks passing, and none has. Run clean-9, `make signoff` of commit 68faea5 (`runs/clean-9.rst`), finished release 1.0 and took releases 1.2 and 1.3 through global route, and was stopped after 5 h 04 min in the ECO level's routing stage, with about 7 hours of stages and whole runs left: on this 15-core machine it comes to about 12 hours, and a run here lasts at most eight (`signoff/pending`, row `clean_signoff_run`). Each level has passed sign-off on a build made in parts. Releases 1.0 (`puw_engine`, 28 passed) and 1.1 (`puw_engine_eco1`, 29 passed, frozen included) passed in run clean-7, `make signoff` of commit 08fd879 in an empty build folder whose release 1.0 stages were built from commit 1a6a460, with the views and our checks, and again in run clean-8. Release 1.2 (`puw_engine_rev2`) passed on the build of run clean-8 (29 passed, frozen against release 1.1 included), its whole run made again alone after the kernel had stopped it inside `make signoff` for want of memory. Release 1.3 (`puw_engine_rev3`) passed on the build of run rev3-1, whose repeater stage and finish were run later by `make rev3` of commit facb8fd (run rev3-repeat-9): 29 passed with the constraints of commit 0c83fb9 (run rev3-3). The release runs (`signoff run ... --release`) of releases 1.1, 1.2 and 1.3 ended SIGNOFF PASS, 30 passed, on those builds (`runs/release-1.1.rst`, `runs/release-1.2.rst`, `runs/release-1.3.rst`), and release 1.0 stays as made (`runs/release-1.0.rst`). Release 1.3 is the current release, a drop-in replacement for release 1.2 in the same outline and pins; its figures in this README come from that build (runs rev3-2, rev3-3 and scan-en-4), with the constraints and documents of commit 0c83fb9; run clean-9's figures come from commit 68faea5, whose flow inputs are the same.

## Targets and results

Figures name the run that made them. Runs are recorded in `runs/` (table `runs/runs.csv`). Run clean-7 is `make signoff` in this repository's build folder started empty on a 15-core machine: release 1.0's stages from commit 1a6a460, whose stage inputs are those of release 1.0, and the ECO level from commit 08fd879. Run clean-8 is the same for all three levels, begun with `make eco1` and `make rev2-grt` and finished by `make signoff` of commit e529403 (`runs/release-1.2.rst`). Run clean-9 is `make signoff` of the four levels, commit 68faea5, in an empty build folder, stopped before its end (`runs/clean-9.rst`). Run rev3-1 is release 1.2's and release 1.3's flows from a build folder started empty (`make rev2`, then `make rev3`, one detailed route at a time), with release 1.3's whole sign-off run on that build; run rev3-2 is `make rev3` of commit facb8fd on that build, which ran the repeater stage and the finish, with release 1.3's whole run and release run (`runs/release-1.3.rst`). Timing and power figures rest on the SRAMs' typical-only views and are estimates.

| target | limit | release 1.0 (clean-7) | release 1.1, `puw_engine_eco1` (clean-7) | release 1.2, `puw_engine_rev2` (clean-8) | release 1.3, `puw_engine_rev3` (rev3-2, rev3-3) |
|---|---|---|---|---|---|
| whole sign-off, every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 passed | SIGNOFF PASS, 29 passed; release run 30 passed | SIGNOFF PASS, 29 passed, frozen against release 1.1 included (run clean-8, made again alone); release run 30 passed | SIGNOFF PASS, 29 passed (run rev3-3, with `scan_en`'s hold at the `reg_clk` flip-flops checked); release run 30 passed, frozen against release 1.2 included; the recorded run rev3-2 had failed only on the pending slew row, which had nothing left to judge and was taken out |
| routed timing, every mode and corner | >= 0 | setup +5.9 ps at SS, hold +3.1 ps at FF | setup +5.7 ps at SS, hold +3.8 ps at FF | setup +12.4 ps at SS, hold +5.8 ps at FF | setup +14.1 ps at SS, hold +4.4 ps at FF |
| static IR drop at virus power, worst bump offset | <= 2.4% per rail | VDD 2.30% (16.1 mV) | VDD 2.30% (16.1 mV), VSS 1.19% | VDD 2.31% (16.2 mV), VSS 1.22% (8.5 mV, our map) at sign-off's bump offset, which the new sweep found to be release 1.2's worst (our study there: VDD 2.37%, VSS 1.33%) | VDD 2.30% (16.1 mV), VSS 1.28% (8.9 mV, our map) at sign-off's bump offset; no sweep |
| clock slew at TT | <= 60 ps | 45.7 ps | 45.7 ps | 42.3 ps, with no leaf split | 41.7 ps, with no leaf split |
| core-domain clock skew, macro pins included, own check | <= 80 ps (plan 50 ps) | SS 73.4, TT 63.8, FF 59.4 ps; sign-off 60.9 ps | SS 73.6, TT 64.0, FF 59.5 ps; sign-off 61.2 ps | SS 47.8, TT 40.7, FF 42.9 ps; sign-off 29.0 ps | SS 73.6, TT 65.7, FF 65.0 ps; sign-off 55.4 ps (plan's 50 ps missed: east region late behind a trunk pad, run skew-probe-1 on run rev3-1's build; `signoff/pending`) |
| port skew at port registers | sign-off limit | 35.6 ps | 35.7 ps | 11.5 ps | 36.9 ps |
| detailed routing, antennas, LVS, DRC | no violation | pass | pass (0 router violations, 0 antenna violations) | pass (0 router violations) | pass (0 router violations, DRC and LVS pass) |
| frozen layout against release 1.0 | ports, pins, pin order, outline, placement, clock tree | not applicable | pass, 7 of 7 items | against release 1.1: ports, pins, pin order, outline; pass, 4 of 4 items | against release 1.2: ports, pins, pin order, outline; pass, 4 of 4 items |
| ECO size | goals set before the ECO's first run | not applicable | 91 cells added (goal 127), 33 removed (33), 0 moved (0), 1 resized, 273 nets rerouted (3,719) | not applicable (a new layout) | not applicable (a new layout) |
| virus power | estimate | 119.2 mW at TT, 96.8 mW in the macros | 119.2 mW at TT, 96.8 mW in the macros | 119.0 mW at TT (118.95, goal 119.179), 96.8 mW in the macros | 118.7 mW at TT (goal 119.179), 96.8 mW in the macros; its virus runs on 64-LSB bins, since `PHI_SHIFT` 7 is refused |
| virus to workload cell power | >= 1.2 | 1.768 | 1.767 | 1.745 | 1.729 |
| latency, neutral to weight | <= 68 cycles | 54 | 54 | 54 | 54 |
| mean cycles per event | <= 150 | 145 | 145 | 145 | 145 |
| bench, coverage, mutants | pass | pass: 10 runs; lines 100%, branches 99.7%, control mutants 19 of 20 | pass: 12 runs; lines 100%, branches 99.7%, control mutants 19 of 20 | pass: release 1.1's bench; lines 100%, branches 99.7%, control mutants 19 of 20 | pass: release 1.3's bench, 12 runs; lines 100%, branches 100%, control mutants 19 of 20 |
| core reset with a register access in flight | each access executed at most once | fails: sweep runs on the release 1.0 RTL (run eco1-bench-released) | pass: `access_reset` and `bist_reset` (run eco1-bench) | pass (release 1.1's function and bench) | pass, with trials in which both resets meet an access (`access_reset`; 32 faults on release 1.2's RTL, run rev3-probe-1) |
| netlist against the RTL and synthesis, gate-level bench, crossings | pass | pass | pass; equiv against the resynthesized patched RTL | pass; equiv against the patched RTL's synthesis | pass; equiv against the patched RTL's synthesis |
| SLVT share of cells | <= 35% | 27.10% | 27.10% | 3.08% (after the leakage recovery) | 2.62% |
| scan shift through every chain | 16 chains, none changing clock | SCAN PASS, 16 chains | SCAN PASS, 16 chains, the longest 536 flops | SCAN PASS, 16 chains, the longest 529 flops | SCAN PASS, 16 chains, the longest 529 flops |
| four-state reset check | no unknown control output | pass | pass on the patched RTL | pass on the patched RTL | pass on the patched RTL |
| outline | 3:2, 52% starting utilization | 205.362 x 136.890 um, 55.3% after routing | same outline, 55.4% after the ECO | same outline, 54.8% after routing | same outline, 54.8% after routing |
| flow from an empty build folder | under 4.5 h | 2 h 01 min to the final database on 12 threads; 4 h 43 min in run clean-9 on 15 cores at 2.0 GHz, with releases 1.2's and 1.3's stages to global route beside it for its first two hours (missed there) | ECO 2,556 s more (patch, route, timing, finish) after a 205 s resynthesis | 86 min to the final database on 12 threads (its own synthesis; stages of run clean-8) | not run as one: run rev3-1's stages took 2 h 42 min on 12 threads with the finish, and the repeater stage that commit facb8fd adds takes 4,263 s more (run rev3-repeat-9, detailed route of the whole design 3,655 s) |
| CI (`make test` on a clean clone, empty HOME) | about 20 minutes | pass in 849 s (CI replica of commit db4aeec, which adds release 1.2's lock and design checks) | pass in 849 s (CI replica of commit db4aeec) | pass in 748 s (CI replica of commit 6901b00) | pass in 1,435 s (CI replica of commit 0c83fb9, run ci-14; 1,561 s on commit facb8fd, whose `make rev3` runs the repeater stage, run ci-12) |

## Release 1.1

In release 1.0 a core reset that clears the core's acknowledge before the register domain has sampled it leaves the request pending, and the access is executed a second time after the reset: a repeated `COMMIT` writes the cleared staging word (zeros) into the weight memory. Release 1.1 keeps the acknowledge of an executed access through a core reset until the request falls, and refuses a `COMMIT` with the sticky `STATUS` bit `ERR_UNSTAGED` unless all eight staging words were written, or the word fetched, since the last core reset (interface, section Resets; design review rows 19 to 24). The RTL and bench changes are patches in `eco/`, applied by `make eco1-sources` to copies of `rtl/`, `tb/` and `design.json`; `rtl/` stays as locked, and `make final` still builds release 1.0.

The ECO is a scripted stage on release 1.0's final database. `flow/eco_patch.py` simulates the routed netlist and the resynthesized patched RTL with the same random patterns, takes a register whose data input differs (or whose new cone reaches a new register) as changed, and copies its new cone gate by gate back to nets that the routed netlist already has. `flow/eco1.tcl` applies the patch, removes the gates left without a load, places the new cells in free sites next to their pins with every other cell held, stitches each new flip-flop into the nearest core-domain scan chain, routes the changed nets incrementally, and `flow/eco1_timing.tcl` mends setup and hold by swapping cell flavours only. Release 1.0 has no spare cells, so this is an all-layer ECO. Release 1.0's behaviour is an erratum in the integration notes.

## Release 1.2

Release 1.2 is a new layout of release 1.1's function, the level `puw_engine_rev2`, in the same outline and pins, with a clock tree designed region by region to recover hold and clock power and reach the plan's 50 ps skew. Release 1.1 was measured first (run survey-1, `runs/release-1.1-survey.rst`): 2,947 hold buffers (1,871 on scan inputs, 521 on macro inputs, 555 functional), 549 clock buffers and 18.4 mm of clock wire, and 4.86 mW of the virus's 28.64 mW of cell power in the clock network. The revision's own targets follow from those figures. Release 1.2's figures below come from run clean-8 (`runs/release-1.2.rst`): the final database of `make signoff`, our survey of it (`make survey`, `make survey-power`, `make survey-hold-starts`) and sign-off's whole run of the level.

![puw_engine, release 1.2: standard cells coloured by unit, the four clock regions outlined in blue, the trunk and region nets of the clock tree drawn in black from each driver to its loads](runs/release-1.2-units.png)

*Release 1.2 (run clean-8): the same floorplan as release 1.1, with the clock regions found from the macros (west, the whole MAC array, south, east) and the trunk from the `clk` pin on the west edge to the region drivers. Drawn from the final database by `scripts/unit_picture.py --clock`.*

| target of the revision | bound | release 1.1 (survey-1, clean-7) | release 1.2 (clean-8) |
|---|---|---|---|
| core-domain skew at SS, macro pins included, routed | 50 ps (plan), 80 ps limit | 73.6 ps | 47.8 ps (met); sign-off 29.0 ps |
| skew at TT and FF | 80 ps limit | 64.0 and 59.5 ps | 40.7 and 42.9 ps |
| clock slew at TT with no leaf split | 60 ps | 45.7 ps, with the leaf split stage | 42.3 ps, no leaf split (met) |
| hold buffers on scan inputs | at most 935 | 1,871 | 215 (met) |
| hold buffers, functional | at most 277 | 555 (361 on input-port paths) | 462 (missed; 400 on input-port paths, see `signoff/pending`) |
| hold buffers on macro inputs | at most 521 | 521 | 504 (met; macro pins aimed 15 ps before the flip-flops' mean) |
| all hold buffers | | 2,947 | 1,181 |
| leaf nets | at most 25 um, none over a macro or the keep-out | 50 over a macro by pin box, 12 by routed wire | widest 28.9 um, 11 over 25 um (missed, see `signoff/pending`); 0 routed leaf wire over a macro |
| clock buffers | | 549 and 69 dummy loads | 679, no dummy load; 18.1 mm of clock wire |
| clock network power, virus at TT (our power groups) | recover | 4.86 mW | 5.46 mW (not recovered) |
| standard-cell power, virus at TT (our power groups) | | 28.64 mW | 28.08 mW |
| virus power (sign-off), cell area | at most 119.179 mW and 10,422.1 um2 (locked goals) | 119.18 mW, 10,422.1 um2 | 118.95 mW and 10,274 um2 (goals pass) |
| release 1.2's flow alone | 2 hours on 15 cores | not applicable | 86 min on 12 threads (synthesis 239 s, floorplan 130, placement 457, legalization 240, tree 956, global route 632, detailed route 1,849, ECO 184, leakage recovery 134, finish 366); 2 h 43 min by the stage times of run rev3-1's `make rev2` on a slower machine, with release 1.3's stages beside it from its second hour (detailed route 4,528 s; missed there) |
| `make signoff` from empty | 5 hours on 15 cores | 6 h 32 min for two levels (commit 32c991c) | not met: the four levels' run clean-9 was stopped after 5 h 04 min with release 1.0 finished and releases 1.2 and 1.3 through global route, its stages about 12 hours on this machine (`runs/clean-9.rst`); three levels took 4 h 49 min in run clean-8 on a faster machine, release 1.2's whole run stopped there for want of memory and made again alone |

The power goal is met by the hold buffers saved and by the leakage recovery after the ECO (`flow/rev2_power.tcl`: 18,372 combinational SLVT cells to LVT where they had 60 ps to spare, none where a pin of their net would pass 280 ps of slew), not by the clock network, which spends 0.6 mW more than release 1.1's: its subtrees are padded to equal depth and its macro pins each have a buffer of their own. The skew target is met; the functional hold-buffer bound and the 25 um leaf span are missed in every form of the tree (runs `runs/rev2-tree.rst`, rows in `signoff/pending`).

`make rev2` builds release 1.2 alone in `build/rev2` (stages as release 1.0's, the tree by `flow/rev2_cts.tcl`, no leaf split, the pins of release 1.1 from `flow/rev2_pins.tcl`, the leakage recovery after the ECO), and `make signoff-rev2` signs it off with our checks. `make test` runs sign-off's lock and design checks of the level.

## Release 1.3

Release 1.3 is the level `puw_engine_rev3`: release 1.1's function with three mends, laid out by release 1.2's flow in the same outline and pins and held to release 1.2's locked limits, power and area goals included.

- **Phi window.** Releases 1.0 to 1.2 form a neutral's phi window from its offset folded into 0 to 1439 with no wrap, so a neutral within a cone radius below `PHI_ORIGIN` gets no neighbours from across it, and with `PHI_SHIFT` 7 (16 bins of 128 LSB, longer than the ring) neither does a neutral at the far end of the grid. Release 1.3 queues a neutral's offset of 1280 or more as offset - 1440, so its window holds phi bin 0, and refuses a `BIN_SHIFT` write with `PHI_SHIFT` 7 as the cone rule refuses a cut (`ERR_CONE`). The plan's Window section gives the rule and why 1280 serves every accepted shift; the model's self-test sweeps every neutral phi at `PHI_SHIFT` 1 to 6.
- **Both resets meeting an access.** The register file's request synchronizer samples through a core reset, so in releases 1.0 to 1.2 a request that a register reset has withdrawn can still be executed when the core reset ends in the first two core cycles after the register reset takes effect (a `COMMIT` refused with `ERR_UNSTAGED`). Release 1.3 acts on the synchronized request and flush only from the third core cycle after a core reset.
- **scan_en in scan shift.** Every mode held `scan_en` by case analysis, so nothing judged its 4 ns budget. Release 1.3's scan shift mode leaves it free and references it to both clocks with its budget, so its setup and hold at each clock's flip-flops are timed against that clock's edge; its paths from one reference to the other clock's flip-flops are bounded by one shift period.

The changes are patches in `rev3/`, applied after `eco/` by `make rev3-sources` to copies of `rtl/`, `tb/`, `constraints/` and `design.json`. Release 1.3's bench reads `tests/cases/rev3`, whose `edges` run holds the window cases, and its `access_reset` run adds trials in which both resets meet a `COMMIT`, a `FETCH`, a `CONE` write and a read (Bhiwandi-PUW verification, section Release 1.3). The older releases' behaviour is in the integration notes' errata.

![puw_engine, release 1.3: standard cells coloured by unit, the four clock regions outlined in blue, the trunk and region nets of the clock tree drawn in black](runs/release-1.3-units.png)

*Release 1.3 (run rev3-2): release 1.2's floorplan, regions and trunk on release 1.3's netlist. Drawn from the final database by `scripts/unit_picture.py --clock`.*

Release 1.3's first whole run (run rev3-1) ended SIGNOFF OPEN: net11370, from one BUFx5 driver that the flow's ECO stage had already moved to SLVT to five bank wrappers across the bank rows, reached 348 ps of slew at two of its loads at SS against Liberty's 320 ps, set by its wire (99 ps at the driver). `make rev3` now ends with a repeater stage on the routed database (`flow/eco_repeaters.tcl`): it reads a slow net's routed tree, puts a buffer where the branch to its far loads leaves the rest (on net11370 in the channel beside bank 4's load, 115 um of wire from the driver), guides the two nets along their own parts of the old route, and routes the whole design again from its guides. Routed into the design as it stood, the two nets kept 8 to 200 violations in eight runs; the whole route ends with none (run rev3-repeat-9), with net11370 at 87.3 ps and the repeater's net at 107.6 ps at their worst loads, setup +14.1 ps at SS and hold +4.4 ps at FF. The skew, 73.6 ps at SS by our check, is within the 80 ps limit but not the plan's 50 ps that release 1.2 met: the east region arrives 11 ps late behind a trunk pad across the weight memory, and one leaf is fed round it (run skew-probe-1, on run rev3-1's build).

`make rev3` builds release 1.3 in `build/rev3`, the repeater stage included, and `make signoff-rev3` signs it off with our checks, with the frozen check against release 1.2's layout.

## What is closed

- **Release 1.3's function and constraints:** the phi window follows the ring at `PHI_ORIGIN` and `PHI_SHIFT` 7 is refused; a request withdrawn while both resets meet is not executed; `scan_en` is timed in scan shift against both clocks (2,681.8 ps of setup at SS; 10.3 ps of hold at FF at the `clk` flip-flops and 830.1 ps at the `reg_clk` flip-flops, on the released database, run scan-en-4). Release 1.3's bench passes on its RTL and fails on release 1.2's (runs rev3-bench-1, rev3-probe-1); with the repeater stage its layout is signed off (runs rev3-2 and the release run, `runs/release-1.3.rst`).
- **Interface:** twelve points that a reader had to guess are now stated.
- **Release 1.2 signed off:** skew 47.8 ps at SS within the plan's 50 ps, hold buffers 2,947 to 1,181, virus power 118.95 mW and cell area 10,274 um2 under release 1.1's, clock slew 42.3 ps with no leaf split (run clean-8, `runs/release-1.2.rst`).
- **Leakage recovery keeps slew:** the LVT swaps after the ECO no longer take a pin over 280 ps (sign-off's electrical check passes, 19 of 19).
- **Model comparison:** the tables of the integration notes come from release 1.3's views (run views-6).
- **Release 1.1:** the core-reset fix as a functional ECO, signed off with its frozen table and goals (`runs/eco1.rst`, `runs/release-1.1.rst`).
- **Core reset with a register access in flight:** the sweep runs fail on release 1.0's RTL and pass on the patched one (`runs/eco1-bench.rst`); the outcome is specified in the interface, section Resets; release 1.0's behaviour is an erratum in the integration notes.
- **Release 1.1 measured for the layout revision:** hold buffers by cause, clock network, leaves, arrivals and power by group, with the revision's targets set from them (runs rebuild-1 and survey-1, `runs/release-1.1-survey.rst`).
- **Release 1.0 rebuilt:** from an empty build folder in 2 h 01 min on 12 threads, SIGNOFF PASS with the figures of run clean-6 figure for figure (`runs/signoff.csv`).

## What is open

- **Release 1.3's skew** is 73.6 ps at SS against the plan's 50 ps, from the east region's trunk pad and one leaf fed round the weight memory (run skew-probe-1; `signoff/pending`, `runs/release-1.3.rst`). Releases 1.0 to 1.2 keep the window, reset and `scan_en` faults that release 1.3 mends (integration notes, errata).
- **Release 1.3's repeater stage** routes the whole design again (4,263 s on 12 threads), since routed into the design as it stood the repeater's nets kept violations with their neighbours in every form tried; it acts only on the nets it finds before that route, and the route put one other net at 302.4 ps, under Liberty's 320 ps but over the stage's 300 ps aim (run rev3-repeat-9).
- **No one-run sign-off.** `make signoff` of the four levels from an empty build folder does not end within the eight hours that a run can last on this machine: run clean-9 (commit 68faea5) was stopped after 5 h 04 min with release 1.0 finished, releases 1.2 and 1.3 through global route and the ECO level 13 minutes into its routing stage, and no whole run of it had started (`signoff/pending`, row `clean_signoff_run`; `runs/clean-9.rst`). Its release 1.0 took 4 h 43 min to the final database, over the 4.5-hour goal of the targets table, as run clean-6 found on this kind of machine.
- **Release 1.2's own targets missed:** functional hold buffers 462 against 277, most of them on input-port paths that the port budgets set; 11 leaf nets over 25 um (widest 28.9 um); the clock network spends 5.46 mW of virus power against release 1.1's 4.86 mW; `make signoff` from an empty build folder within 5 hours (`signoff/pending`).
- **Release 1.2's clock insertion** is about 75 ps longer than release 1.0's and 1.1's at SS (391 ps mean arrival), which the die's tree must follow (integration notes, Clocks).
- **Skew target at releases 1.0 and 1.1.** The plan's 50 ps is missed there (73.6 ps at SS on release 1.1) and met by release 1.2; see `signoff/pending`.
- **Leaf split cost.** The leaves stage of release 1.0 spends 1,642 s here (4,824 s on the slower machine of run clean-6) of incremental routing to split one clock leaf net that the tree builder spread across the weight memory. The cause is in the clock tree stage, and fixing it there would change release 1.0's database.
- **ECO patch by simulation.** `flow/eco_patch.py` proposes changed registers and twin nets from random signatures; only sign-off's equiv proves the result, and our own signature check has the blind spot that run eco1-1 showed (`runs/eco1.rst`).
- **Mutant probes.** The draw of seed 2 catches 25 of 30, one short of the bar; its survivors and those of seed 3 are listed in the verification document.
- **Builds made in parts.** Each level's sign-off stands on a build made in parts. Run clean-8 began as `make eco1` and `make rev2-grt` on an empty build folder at commit d821199; release 1.2's tree and global route were made again at commit 121fa4b (macro aim 15 ps) while release 1.0 routed, and `make signoff` of commit e529403 then kept every built stage on its stamp, and release 1.2's whole run was made again outside it. Release 1.3's database is run rev3-1's stages with the repeater stage and finish of run rev3-repeat-9, run later on the kept build; its whole runs were made on that build alone.

## Building and testing

The tools come from the machine: OpenROAD-flow-scripts with OpenROAD, Yosys (with `read_slang`), OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 kit. The sign-off tool `signoff` (version 1.6d) is required as well, since only its `SIGNOFF PASS` counts as signed off.

| command | what it does |
|---|---|
| `make test` | the test command (CI): model self-test, case regeneration check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the floorplan check and `signoff run --early` on the placed database |
| `make final` | release 1.0: the flow to the routed database and GDS in `build/puw_engine` |
| `make eco1`, `make eco1-only` | release 1.1: the ECO on release 1.0's database (built first, or already built) in `build/eco1` |
| `make rev2`, `make rev2-cts`, `make signoff-rev2` | release 1.2: its own stages from the patched RTL in `build/rev2`, through the finished layout or through the tree; `signoff-rev2` builds it and signs it off alone with our checks |
| `make survey`, `make survey-power`, `make survey-hold-starts` | hold buffers by cause, clock buffers, wire and leaves, sink arrivals at SS, TT and FF, and power by group on a finished database (release 1.1's by default); where each functional hold buffer's worst hold path starts |
| `make bench-eco1` | sign-off's lock, design, bench, coverage and mutants on the ECO level's patched copies |
| `make rev3`, `make rev3-grt`, `make bench-rev3`, `make signoff-rev3` | release 1.3: its stages in `build/rev3` (through the finished layout or global route), sign-off's source checks on its patched copies, and its whole sign-off with our checks |
| `make views` | hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) of release 1.2 in `build/views` (`VIEWS_DB=build/eco1/flow/results/asap7/puw_engine/base` for release 1.1) |
| `make signoff` | all four levels from a clean checkout (the stages to global route of releases 1.2 and 1.3 beside release 1.0's flow and its ECO, then the routes and finish of releases 1.2 and 1.3, one detailed route at a time), then the four levels' whole sign-off runs with `--record`, at most two at once, the views and our own checks on each level |
| `make cases` | regenerates the bench's command files from the reference model |
| `make virus` | the power-virus bench run on a netlist, written as SAIF activity for the die's own power and IR runs |
| `make ir-sweep`, `make ir-bumps` | our own IR study over one period of the bump array in x and y, and the bump file at its worst offset |
| `make clock-leaves` | span, reach and worst slew of every clock leaf net on the routed database |
| `make congestion-map`, `make violation-map` | routing heat map at global route, and the router's violations after a pass |

`build/` may be a link to a cache folder; every result is rebuilt from committed files. Each flow stage is redone only when the content of its inputs changes. `runs/signoff.csv` is written by the whole run's `--record` and committed with the run record.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL of release 1.0, one module per file, as locked |
| `eco/` | release 1.1's changes as patches to copies of `rtl/`, `tb/` and `design.json` |
| `rev3/` | release 1.3's changes as patches applied after `eco/`, to copies of `rtl/`, `tb/`, `constraints/` and `design.json` |
| `sim/` | behavioural models of the three SRAM macros and the clock-gate cell |
| `tb/` | the top-level testbench |
| `model/` | the reference model and the generator of `tests/cases/` |
| `constraints/` | SDC per mode (`func`, `scan_shift`, `mbist`) and the flow's SDC |
| `flow/` | ORFS configuration and our hook scripts, stage by stage |
| `scripts/` | our own checks: floorplan, clock skew, SLVT share, power ratio, scan shift, four-state reset, IR maps |
| `signoff/` | the sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | the plan (specification), interface, verification plan, design review and integration notes |
| `runs/` | the table of runs, run records and pictures |
