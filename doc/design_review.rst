Bhiwandi-PUW design review
==========================

Before design work, concrete cases were worked through the plan with only the requirements and the plan at hand. A second round of cases came later from a reading of the plan against the requirements. Rows 19 to 24 come from the change of the ECO level ``puw_engine_eco1``: the failing case of release 1.0, then the cases that a review with only the requirements, the interface and the proposed change worked through it at every phase of an access, with both reset lengths, each reset alone and both together, ``test_mode`` high, scan shift and BIST, partly in simulation of the register port alone. Rows 25 to 29 come from a reading of the plan for the layout revision ``puw_engine_rev2`` (release 1.2) against its budgets and across mode changes. Each fault below was shown by a failing case. The fix is now in the plan (Bhiwandi-PUW plan) or the interface (Bhiwandi-PUW interface), and the last column names the bench run, check or run that covers it, with the result that the run records hold. Bench runs are named as in the Bhiwandi-PUW verification document. In run bench-1 every bench run passed on the RTL and on the synthesized and final netlists of run whole-1 (Bhiwandi-PUW verification, section Results). The RTL is built at 28 lanes, so the 32-lane command files are checked but not simulated, and a failing case at 32 lanes is exercised only by the same logic at 28 lanes.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 26 30

   * - no.
     - failing case
     - severity
     - fix
     - covered by, and result
   * - 1
     - Layer 3 waited for a slot in the next neutral's frame, so a neutral followed one cycle later by another gave its weight at cycle 69 (32 lanes) or 76 (28 lanes).
     - high
     - Layer 3 has its own eight multipliers behind the layer-2 requantizer, so latency no longer depends on the neutral behind.
     - bench ``latency`` (one, two and N back-to-back neutrals): pass in run bench-1, 54 cycles at 28 lanes. Not simulated at 32 lanes.
   * - 2
     - At 32 lanes a frame read the single-port weight memory in all 25 cycles, so a register-port commit could corrupt a neutral, stall the array or never be acknowledged.
     - high
     - A frame is layer 1, one gap cycle, layer 2. The gap serves commits and fetches.
     - bench ``registers`` (idle-set load under traffic): pass in run bench-1, longest ``reg_ack`` wait 4 of 12 ``reg_clk`` cycles. Bench ``workload``: pass in run bench-1, 145 cycles an event. Both at 28 lanes, and the 25-cycle frame of the failing case is not simulated.
   * - 3
     - A commit to a set in use was held until the set was free, which never happens under traffic, so the first load hung the port or tore a set.
     - high
     - A commit or parameter write to a busy set is acknowledged at once, changes nothing and sets ``ERR_SET_BUSY``. ``STATUS`` shows which sets are busy.
     - bench ``registers`` (commit and parameter write to a busy set): pass in run bench-1
   * - 4
     - Latency was counted from the neutral handshake although the neutral could arrive 90 cycles before its event's charged list closed.
     - high
     - ``nu_ready`` stays low until a closed event waits for neutrals, and latency counts from acceptance.
     - bench ``latency`` (neutral offered before the charged ``last``): pass in run bench-1, 54 cycles
   * - 5
     - Without a cap, six neutrals at 28 lanes need 174 cycles in a 150-cycle event, so the engine fell behind for ever.
     - high
     - At most N = floor(150 / frame) neutrals of an event are weighted and the rest are counted.
     - bench ``workload`` (cap plus one neutral per event): pass in run bench-1, 145 cycles an event. Bench ``edges`` (neutrals over the cap): pass in run bench-1.
   * - 6
     - A core reset between an event's charged and neutral ``last`` words left the streams paired one event apart for good.
     - high
     - Words carry the event number. After a core reset each stream drops up to its first ``last``, events pair by number, and unpaired neutrals are dropped and counted.
     - bench ``core_reset``: pass in run bench-1
   * - 7
     - BIST started with an event half binned overwrote every memory, or hung the port if it waited for idle with the streams stopped.
     - high
     - BIST starts only on an idle engine and is otherwise refused. It ends by clearing pointers, counters and event tracking and marking both sets unloaded.
     - bench ``bist``: pass in run bench-1
   * - 8
     - At 32 lanes hidden unit 15 ends five cycles before layer 2 uses it, so one more array stage makes the frame 26 cycles and the event 156.
     - high
     - The five-cycle loop is a stated constraint, an added stage is allowed only at 28 lanes, and an assertion checks every layer-2 operand.
     - the array's operand assertion: held in all ten bench runs on the RTL in run bench-1. Bench ``workload`` on the synthesized and final netlists of run whole-1: pass in run bench-1. Not simulated at 32 lanes, where the five-cycle margin of the failing case applies.
   * - 9
     - IR: 5 to 8 W/mm2 is three to five times the density at which a stock-like mesh reached 1.3%, so the plan would see 4 to 6% against 2.4%. The first bump map left a corner 71 um from a VSS bump.
     - high
     - The grid is sized from an IR run on the first placed floorplan with the bump feed points, with denser M7 to M9 straps and extra M5 and M6 over the array and the banks.
     - early IR study: VDD 4.94% on the first grid and 1.75% on the sized grid at the worst of the plan's offsets (run ir-study, an estimate). Sign-off ``ir``: pass in runs whole-1 and clean-1 at offset (5, 0), VDD 2.11% and VSS 1.56% against 2.4%. At the worst offset of the array that grid failed, VDD 3.02% (run clean-2). The grid then changed for that offset (runs ir-grid-1 and grid-2: M7 at 80% cover and 0.544 um M6 in the core, denser macro M5, M9 within its 2 um maximum width); sign-off ``ir``: pass, VDD 2.30% and VSS 1.19% at the worst offset (run clean-3).
   * - 10
     - The cone check on a write of the cut could be bypassed by narrowing the bin width afterwards, and a candidate 14 LSB away then fell outside the window.
     - medium
     - The rule is checked on writes of either register and a breaking write is refused with ``ERR_CONE``.
     - bench ``registers`` (both write orders): pass in run bench-1
   * - 11
     - The plan said that a request dropped by a register-domain reset is never executed, but the core acts on a request about 4 ns after seeing it.
     - medium
     - The interface states the outcome of a register-domain reset at each phase of a transfer.
     - bench ``reg_reset``: pass in run bench-1, and with ``test_mode`` high (``test=reg_reset,test_mode``) as well
   * - 12
     - The 5,000 cells for the clock tree and buffers were used up by macro hold repair alone (982 macro inputs at about five buffers each).
     - medium
     - The buffer line is 7,500 cells, ``LANES`` is chosen on synthesized cells plus 7,500, and macro pin channels leave room for the hold buffers.
     - No buffer count by type was made after hold repair. Hold repair inserted 2,772 buffers in the clock-tree stage (run release-cts) and 263 at global route (run release-grt), and the routed block has 80,418 cells (run whole-1) against the ceiling of 100,000. The clock-tree buffers have not been counted against the 7,500-cell line.
   * - 13
     - A hand-built trunk with gated and ungated leaves leaves gated branches unbalanced, 60 to 100 ps of skew against 50 planned.
     - medium
     - The tree builder builds the whole tree on our settings. A trunk only with equal depth on every branch.
     - skew script after the clock tree: pass in run arrays-1, 57.6 ps against 80 ps. On the routed layout with macro pins our script read 84.0 ps at SS in run clean-1 (fail) and 73.2 ps after the ECO's macro clock step in run clean-2 (pass). Sign-off ``clocks``: pass in runs clean-1 and clean-2 (60.5 and 60.4 ps). The plan's 50 ps design target is not met and stays in the pending list (``clock_skew_target``).
   * - 14
     - The keep-out at 52% and 70% of the die lies beside the north bank row, not between the sorter and the array.
     - low
     - Description corrected.
     - floorplan check (keep-out position and blockages among its rules): 19 of 19 passed in run arrays-1. The GDS of run whole-1 has no shape on M1 to M4 over the keep-out (run views-1).
   * - 15
     - Layer-3 weights, biases and shifts had no second set, so an event using set 1 behind one using set 0 got set 0's biases and layer-3 weights, and loading the idle set's values corrupted events in flight.
     - high
     - Every parameter register exists once for each set, each pipeline stage selects by the set carried with the neutral, and the busy check covers parameter writes.
     - bench ``registers`` (two sets with different parameters on back-to-back events): pass in run bench-1
   * - 16
     - Each rail was given its own 50 um bump lattice, about twice the bumps that one 50 um array shared by both rails provides, so a grid just meeting 2.4% would miss on the die.
     - high
     - The grid is sized and signed off with VDD and VSS alternating on one 50 um array, at the worst offset of the array to the block.
     - early IR study: VDD 1.71% to 1.97% over x offsets of 0 to 45 um at y = 0 (run ir-study, an estimate, VSS not solved there). Sign-off ``ir`` at the worst of them, offset (5, 0): pass in run whole-1. Over x and y on the routed layout (run ir-offset-1) the worst offset is (45, 40) with VSS first, 2.80% by our study, and sign-off ``ir`` failed there with VDD 3.02% (run clean-2). With the changed grid the sweep on the routed layout finds the same worst offset, 2.35% by our study (run ir-sweep-2), and sign-off ``ir`` passes there, VDD 2.30% (run clean-3).
   * - 17
     - A register-domain reset during a commit let the core finish the old access after the host had raised a new request, so the new write was acknowledged and never executed.
     - high
     - The register domain signals its reset to the core by a flush handshake and takes no new request until the core has ended the old access and lowered its acknowledge.
     - bench ``reg_reset`` (reset during a commit, new write in the first cycle after it): pass in run bench-1
   * - 18
     - Bin width, origin and cone could change between binning an event and gathering from it, so a neutral looked in the wrong bins and lost neighbours without an error.
     - high
     - Every event takes a snapshot of the binning, cone and feature registers and of the set select at its first charged word, and every unit uses that snapshot.
     - bench ``registers`` (configuration changed between binning and gathering): pass in run bench-1
   * - 19
     - Release 1.0: a core reset that cleared the core's acknowledge before the register domain had sampled it left the request pending, so the access was executed again after the reset. A repeated ``COMMIT`` wrote the cleared staging word (zeros) into the weight memory, which keeps its contents through the reset, and a repeated ``BIST`` start ran a second March C- run. A ``COMMIT`` whose request the core first saw after the reset also wrote zeros.
     - high
     - ECO ``puw_engine_eco1``: the core keeps the acknowledge of an executed access through a core reset until the request falls, and a ``COMMIT`` is refused with ``ERR_UNSTAGED`` unless the staging word was wholly written, or fetched, since the last core reset (interface, section Resets). Release 1.0 keeps the behaviour as an erratum in the integration notes.
     - bench ``access_reset`` and ``bist_reset``: fail on the RTL of release 1.0 (run eco1-bench-released), pass on the patched RTL with the other ten runs (run eco1-bench)
   * - 20
     - The first form of the fix counted any one ``STAGE`` write after a core reset as staged. Four ``STAGE`` writes, the shortest core reset, four more and a ``COMMIT`` put a word with 128 zero bits into the memory with ``SET0_LOADED`` set and no error bit.
     - high
     - One staged flag per ``STAGE`` word. A ``FETCH`` sets all eight and a core reset clears them, and a ``COMMIT`` needs all eight.
     - model self-test (half-staged commit refused). Not in a bench run: the ``access_reset`` sweep stages after a ``FETCH``.
   * - 21
     - The first form assigned a conditional of two enum values to the state register without a cast, which Icarus does not elaborate, so the four-state check could not run on the patched RTL.
     - medium
     - The assignment casts to the state type.
     - own four-state check on the patched RTL (Icarus), run eco1-checks
   * - 22
     - With the reset value of the state register taken from the request synchronizer, which has no reset, a four-state power-up in which that synchronizer was still unknown at the core reset's last edge left the state unknown for good, and no access was acknowledged.
     - medium
     - Unused and unknown state codes go to ``IDLE`` with the acknowledge low.
     - own four-state check on the patched RTL, run eco1-checks. The power-up order of the failing case (core pin released before the register domain has seen three ``reg_clk`` edges) is not in a bench run.
   * - 23
     - The interface said that an access not acknowledged before a core reset had no effect, but a ``COMMIT`` whose memory write was issued in the cycle before the reset writes the staged word and is then refused after it.
     - low
     - The Resets section states that exception, which the outcome table already gave.
     - bench ``access_reset`` (old or staged word, ``ERR_UNSTAGED`` set): pass in run eco1-bench
   * - 24
     - The interface did not say which bits a ``COMMIT`` to a busy set sets when it is also unstaged, nor what both resets together do to an access.
     - low
     - Both bits are set. With both resets the register reset's outcome table applies and nothing is reported.
     - not simulated in the bench
   * - 25
     - Balancing the trunk at the region drivers leaves each region's subtree depth free: about 3,300 flip-flops in the bank band need more levels than 700 in the east, so two buffer stages (50 to 70 ps at SS) differ before any skew inside a region, and a gated branch through a clock gate clone is 15 to 25 ps slower than an ungated one through a buffer.
     - high
     - Subtrees first, each padded to the depth of the deepest and then sized to its delay; a balance buffer in place of the clone on ungated branches; trunk branches padded until the regions' mean arrivals agree within 5 ps at SS.
     - skew script by region at SS, TT and FF after the tree (runs rev2-cts-1 to rev2-cts-4 and rev2-try-6: region means within 1.7 ps at SS). The first form routed at 101.4 ps at SS (run rev2-route-2), over the limit, from one array branch whose tree net crosses the weight memory; with the levels above the leaves rebuilt and the subtrees trimmed after the trunk, the fourth form routed at 47.8, 40.7 and 42.9 ps at SS, TT and FF by our skew check on the final database (run clean-8).
   * - 26
     - Splitting the MAC array north and south of the weight memory into two regions puts its worst setup paths (lane to lane, +5.7 ps at SS) across two trees that only the 50 ps target relates, so 10 ps of late launch gives -4.3 ps.
     - high
     - The whole array is one region, and the leaf rule keeps leaves off the weight memory.
     - setup at SS after the tree and at global route (+5.1 ps, run rev2-cts-4; +4.4 ps, run rev2-grt-11), and sign-off's timing check on release 1.2 (run clean-8, figures in the README).
   * - 27
     - Halving all hold buffers is out of reach by scan reordering alone: 982 macro inputs with 50 ps of Liberty hold need about three buffers each with the macros clocked with the flip-flops, more than half of release 1.1's total.
     - medium
     - Hold buffers counted by cause first. The halving applies to scan and functional buffers, and macro-input buffers have their own bound.
     - hold buffers by cause on release 1.1 (run survey-1). On release 1.2 at global route of the fourth form: 215 scan, 504 macro input, 462 functional (run rev2-grt-11), with the macro pins aimed 15 ps before the flip-flops' mean; the functional figure stays over its bound, since most functional buffers lie on input-port paths that the port budgets set (``make survey-hold-starts``; listed in the pending list).
   * - 28
     - A bank's ``rclk`` and ``wclk`` (50 fF, as much as 80 to 100 flip-flops) added to a tree buffer's output raise its delay by 30 to 50 ps at SS and its slew past 60 ps, moving every sink below it.
     - medium
     - Each macro's pin or pin pair gets a buffer of its own, fed through a small buffer from a net of its region's ungated subtree, so the tree net sees one small input. With the trunk built, the feed moves up until the pins are early, buffers go ahead of the macro buffer while they are more than 18 ps early, and the macro buffer is sized toward an aim 5 ps before the flip-flops' mean. Skew is measured again after the join.
     - skew after the tree with the macro pins joined (runs rev2-cts-3, rev2-cts-4 and rev2-try-6, where the macro pins no longer set the skew), and sign-off's clocks check on release 1.2 (run clean-8).
   * - 29
     - Release 1.2 waiting for release 1.1's database, and two detailed routers at 37.5 GB each on 48 GB, make the whole rebuild the sum of every stage, over 5 hours.
     - medium
     - Release 1.2 starts from the patched RTL's synthesis beside release 1.0, release 1.1's database is read only by the frozen check, and one detailed route runs at a time.
     - release 1.2's stages through global route ran beside release 1.0's flow in run clean-8, with one detailed route at a time. Release 1.1's database is also read by ``make rev2-pins``, which generates release 1.2's pin file and is not part of ``make signoff``. The rebuild stays over 5 hours: with four levels, run clean-9 had finished only release 1.0 and the stages to global route of releases 1.2 and 1.3 after 5 hours, the routers at 35 to 37 GB (``signoff/pending``).
   * - 30
     - The phi window of releases 1.0 to 1.2 does not follow the ring at ``PHI_ORIGIN``: a neutral within a cone radius below it reads phi bins past the grid's end, and with ``PHI_SHIFT`` 7 the 16 bins span 2048 LSB, so bins 11 and 0 are neighbours on the 1440 LSB ring. In-cone charged candidates are left out and the weights are wrong.
     - high
     - Release 1.3 takes a neutral's phi offset as offset - 1440 from 1280 up, which places a neutral just below ``PHI_ORIGIN`` under bin 0, and refuses ``PHI_SHIFT`` 7 as the cone rule refuses a cut, with ``ERR_CONE``. The 2 x 2 window cannot serve 128-LSB phi bins near the end of the ring, where a neutral can need three bins.
     - the model's self-test sweeps every neutral phi at ``PHI_SHIFT`` 1 to 6 and finds no in-cone bin outside the window under the new rule. Release 1.3's ``edges`` run holds the window cases and passes on release 1.3's RTL (run rev3-bench-1) and fails on release 1.2's (run rev3-probe-1).
   * - 31
     - The request synchronizer of the register file has no reset and samples through a core reset, so for two core cycles after the core reset ends it can still show a request that a register reset has withdrawn. In releases 1.0 to 1.2 the core then executes it (a ``COMMIT`` refused with ``ERR_UNSTAGED``).
     - medium
     - The core acts on the synchronized request and flush only from the third cycle after its reset, so only samples taken after the reset ended count. Resetting the synchronizer instead would lose the acknowledge that a core reset keeps.
     - release 1.3's ``access_reset`` run adds trials in which both resets meet a ``COMMIT``, a ``FETCH``, a ``CONE`` write and a read, with the core reset ending from 4 core cycles before to 8 after the register reset takes effect in eighths of a cycle. It passes on release 1.3's RTL (run rev3-bench-1) and finds 32 faults on release 1.2's (run rev3-probe-1).
   * - 32
     - ``scan_en`` was held by case analysis in every mode and its setup cut in the flow, so no check judged its 4 ns budget in scan shift.
     - medium
     - Release 1.3's scan shift mode leaves ``scan_en`` free and references it to both clocks with the 4 ns budget, so its setup and hold at the scan flip-flops and the clock gates' test enables of each clock are timed at SS and FF against that clock's edge. Its paths from one reference to the other clock's flip-flops are bounded by one 10 ns shift period and have no hold check, which the other reference makes. Releases 1.0 to 1.2 keep their constraints.
     - sign-off's slack check with release 1.3's constraints on release 1.2's database found ``scan_en``'s paths to the ``reg_clk`` chain missing by 4.5 ns at SS under the 998 ps bound of the functional crossings (run sdc-probe-1), so those paths are bounded by one shift period; then sign-off's timing checks of release 1.3 (run rev3-1) and an OpenSTA session on its database (run scan-en-1: 2,705 ps of setup at SS, 10.5 ps of hold at FF). That form left the 81 ``reg_clk`` flip-flops without a hold check from ``scan_en``, under the functional crossings' hold cut (``make survey-scan-en`` fails on it, run scan-en-3); with the second reference they have 830.1 ps of hold at FF (run scan-en-4), and sign-off's timing checks pass with it (run rev3-3).
