Bhiwandi-PUW verification
=========================

The top-level testbench drives the engine's pins only. For most runs it reads a command file, written by the case generator from the reference model, and compares every weight word with the model's. The bench itself knows no arithmetic of the engine. It knows the port protocols, the register map and how to measure latency and throughput.

Runs
----

The bench takes ``+test=NAME`` and reads ``tests/cases/lL/NAME.cmd``, where L is the ``LANES`` value read from the ``ID`` register at the start. The generator writes a set for L = 28 and one for L = 32, because the weight layout and the cap depend on it. With ``+test_mode`` the bench also holds ``test_mode`` high for the whole run (see Test mode below). Sign-off names a run after its plusargs, so ``+test=reg_reset +test_mode`` is the run ``test=reg_reset,test_mode``. The runs ``access_reset`` and ``bist_reset`` read no command file (see Core reset sweep below).

==================================  =========================================================================
run                                 what it shows
==================================  =========================================================================
``workload``                        sustained traffic at the cap plus one neutral per event; ``FIGURE event_cycles``
``latency``                         one, two and N back-to-back neutrals, and a neutral offered before its charged list closes; ``FIGURE latency_cycles``
``virus``                           every clock gate forced open, both streams at full rate, operands that toggle every cycle
``backpressure``                    ``wt_ready`` low for long and random stretches
``edges``                           a fifth candidate in a bin, empty events, phi at -720 and 719, a cone of exactly half a bin, candidates outside the grid, neutrals over the cap
``registers``                       idle-set load under traffic, commit and parameter write to a busy set, cut and bin-width write order, configuration changed between binning and gathering
``core_reset``                      core reset in mid-traffic between an event's charged and neutral ``last`` words, with stream words and a register access in the first cycle after it
``reg_reset``                       register-domain reset at each phase of a transfer, each followed by an access in the first ``reg_clk`` cycle after it
``reg_reset`` with ``+test_mode``   the same command file with ``test_mode`` high, so both resets bypass their synchronizers
``bist``                            BIST refused in mid-event, then BIST on an idle engine followed by a weight load and traffic
``access_reset``                    core reset at every phase of a write, a read and a ``COMMIT``, each followed by an access in the first ``reg_clk`` cycle after it
``bist_reset``                      core reset at every phase of a ``BIST`` start, from the request through the run to the fall of ``reg_ack``
==================================  =========================================================================

Command file
------------

One command per line, with fields separated by spaces. Numbers are hexadecimal unless marked decimal. A line starting with ``#`` is a comment. The stream commands only queue words, and the bench's drivers send queued words on their own while later commands run.

===========================  ==============================================================================
command                      meaning
===========================  ==============================================================================
``ch W``                     queue charged word W (64 bits)
``nu W F``                   queue neutral word W; F = 1 if it must give a weight word (its latency is measured)
``exp W M``                  expect weight word W (32 bits) next; M = 1 marks the last weight of an event
``opt W``                    a weight word that may be lost to a coming core reset; if it comes, it comes in order
``gap C N``                  idle cycles (decimal) the drivers insert after each charged and neutral word
``ready P``                  ``wt_ready`` is high in P percent (decimal) of cycles, from a fixed seed; 100 is always
``wr A D``                   register write; waits for ``reg_ack`` and then its fall
``rd A D M``                 register read; fails unless (data & M) == (D & M)
``rdany A D1 D2 M``          register read that may return either value
``sent``                     wait until both stream queues are empty
``drain``                    wait until every expected word has come, then 300 cycles with no further word
``idle N``                   wait N core cycles (decimal)
``core_reset N``             hold ``rst_n`` low for N core cycles (decimal); ``opt`` words not yet seen are dropped
``reg_reset P A D N``        start a write of D to A and hold ``reg_rst_n`` low for N ``reg_clk`` cycles (decimal) in phase P of it: 1 request up, no acknowledge yet; 2 both up; 3 request down, acknowledge still up
``measure``                  from here on, marked weights count toward ``event_cycles``
``end``                      last line
===========================  ==============================================================================

The first access after ``core_reset`` or ``reg_reset`` is issued in the first cycle after the reset ends. At ``end`` the bench prints ``FIGURE event_cycles N`` when the run measured throughput (the cycles between the first and last marked weights after ``measure``, divided by their count less one, rounded up) and ``FIGURE latency_cycles N`` when it measured latency (the largest over the weights of ``nu`` words with F = 1), then ``BENCH PASS``.

Checks in every run
-------------------

* Every weight word equals the next expected word, and no word comes that is not expected.
* A watchdog ends the run with ``BENCH FAIL`` if nothing moves for 20,000 cycles or the run passes 400,000 cycles (1,000,000 in the core reset sweep, whose ``bist_reset`` takes about 530,000).
* ``ch_ready``, ``nu_ready`` and ``wt_valid`` are low while the core reset is asserted, and ``reg_ack`` while the register reset is asserted (from the third edge after the pin falls to the third after it rises, or from the first to the first with ``test_mode`` high).
* ``wt_valid`` and ``wt_data`` hold while ``wt_ready`` is low.
* ``reg_ack`` rises within 12 ``reg_clk`` cycles of ``reg_req`` for every access but a ``BIST`` start, unless the command allows more.
* The array's own assertion that every layer-2 operand is ready when it is used.

Test mode
---------

With ``test_mode`` high the reset pins reach the flip-flops directly (interface, Test), and the flip-flops still reset synchronously (interface, Resets). A reset therefore takes effect at the first rising edge of its clock after the pin falls and ends at the first rising edge after the pin rises. The bench keeps ``scan_en`` low, so the engine otherwise works as in functional operation, and it moves its reset windows, the drop of the host's request and the first access after a reset to those edges.

The run ``test=reg_reset,test_mode`` is the only one with ``test_mode`` high. It catches a bypass that is stuck inactive. If the register domain then resets on the third edge, as through the synchronizer, ``reg_ack`` is still high after the first edge in phases 2 and 3 of a transfer. If it never resets, the write of phase 1 goes on and ``reg_ack`` rises inside the window. Either way the check on ``reg_ack`` fails. In run bench-1 we also built the bench with Verilator on two copies of the RTL changed by hand, which are not part of the repository. In one the bypass of ``u_reg_reset`` gives no reset, and in the other its select always takes the synchronizer. Both passed ``test=reg_reset`` and failed ``test=reg_reset,test_mode`` with ``reg_ack high while the register reset is asserted``, the first at the phase 1 write to ``0x140`` and the second at the phase 2 write to ``0x141``.

Core reset sweep
----------------

The runs ``access_reset`` and ``bist_reset`` assert ``rst_n`` while one register access is in flight, on an idle engine without stream traffic. In each trial the bench starts the access and lets ``rst_n`` fall on the first falling ``clk`` edge at least k core cycles after ``reg_req`` rises. An access without a reset first gives the span from ``reg_req`` rising to ``reg_ack`` falling (about 65 core cycles), and k runs in steps of one cycle from -3 to ten cycles past that span. A ``BIST`` run of about 1,300 cycles is crossed in eight coarse steps, with single steps over its first and last 40 cycles. Every phase of the core-reset outcome table in the interface (section Resets) is reached this way. Each sweep is made twice, once with a reset of 3 core cycles, the shortest allowed, and once with 80 core cycles, which outlasts the handshake's round trip.

The first access after the reset is raised in the first ``reg_clk`` cycle after the reset ends. When the trial's own handshake is still open at that time, the access follows in the cycle after ``reg_ack`` falls.

=====================  ============================================  =========================================
access                 before the trial                              read after the reset
=====================  ============================================  =========================================
write of ``SHIFT[1]``  none                                          ``SHIFT[1]`` (first access)
read of ``SHIFT[1]``   ``SHIFT[1]`` written with 0x6D5               ``SHIFT[1]`` (first access)
``COMMIT`` to word 5   ``FETCH`` of the old word and four ``STAGE``  ``STATUS`` (first access), then ``FETCH``
                       writes, so that the staged word differs       and ``STAGE[0]`` to ``STAGE[7]``
``BIST`` start         ``STAGE[0]`` and a ``COMMIT`` put a non-zero  ``STATUS`` (first access), then ``FETCH``
                       word in word 5                                and ``STAGE[0]``
=====================  ============================================  =========================================

An access whose ``reg_ack`` rose before the reset took effect, or during the reset, was executed before it. The 80-cycle reset outlasts the acknowledge's crossing, so an access whose ``reg_ack`` rose after it was executed after it. The 3-cycle reset ends before the acknowledge can cross, and there both outcomes are accepted. From this the bench requires the following:

* A write executed before the reset was undone by it (``SHIFT[1]`` reads 0), and one executed after it leaves 0xB73.
* A read executed before the reset returns 0x6D5 and one executed after it returns 0. ``SHIFT[1]`` reads 0 afterwards.
* The word of a ``COMMIT`` is the old or the staged word and never another. With ``ERR_UNSTAGED`` clear it must be the staged word. A ``COMMIT`` executed before the reset leaves ``ERR_UNSTAGED`` clear, and one executed after it sets it. No other ``STATUS`` bit but ``IDLE`` is set. On the first ``COMMIT`` trial that leaves ``ERR_UNSTAGED`` set, the bench writes 0x1F0 and then 0x400 to ``STATUS`` and reads it back after each write, and it must read 0x600 after the first write and 0x200 after the second.
* After a ``BIST`` start word 5 is zero, ``BIST_FAIL`` and ``BIST_REFUSED`` are clear, and ``BIST_DONE`` is clear if the run ended before the reset and set if it ran after it.
* Exactly one acknowledge comes for every request, and none without a request.
* During the reset ``reg_ack`` rises at the latest at the third rising ``reg_clk`` edge after the reset takes effect, and never for a request that rose after that. The bench samples ``reg_ack`` on the falling edge of ``reg_clk`` to count these edges.
* ``reg_rdata`` holds while ``reg_ack`` is high. The trial's access is acknowledged within 40 ``reg_clk`` cycles outside the reset, and the first access after the reset within 12.

A failing trial prints an ``ERROR`` line that names the access, the reset length and k, and the run ends with ``BENCH FAIL``. The sweep of one access at one reset length stops after three failing trials. Its offsets are visited with a fixed stride that shares no factor with their number, so those three trials come from different phases. At the end of each sweep the bench prints how many trials gave each outcome, for example how many ``COMMIT`` trials were refused with the old and with the staged word. Both runs fail on the RTL of release 1.0, where a ``COMMIT`` that meets the reset writes a zero word and a ``BIST`` start runs again after its acknowledge.

Results
-------

Run bench-1 is sign-off's bench and mutant checks (``--only bench,mutants``), then its design and coverage checks and its gate simulation, on commit 3ae2009 at 28 lanes. The RTL is the one of run whole-1, and the gate simulation used the synthesized and the final netlist of run whole-1. Every run passed on the RTL, and on both netlists from three random starts and from all ones.

===============================  ==========  ========  ========  ======================
run                              result      weights   ack wait  figure
===============================  ==========  ========  ========  ======================
``test=workload``                BENCH PASS  110       7         ``event_cycles`` 145
``test=latency``                 BENCH PASS  21        4         ``latency_cycles`` 54
``test=virus``                   BENCH PASS  150       4
``test=backpressure``            BENCH PASS  100       4
``test=edges``                   BENCH PASS  30        4
``test=registers``               BENCH PASS  117       4
``test=core_reset``              BENCH PASS  54        4
``test=reg_reset``               BENCH PASS  200       5
``test=reg_reset,test_mode``     BENCH PASS  200       7
``test=bist``                    BENCH PASS  45        4
===============================  ==========  ========  ========  ======================

The weights column counts the weight words checked, and the ack wait is the longest ``reg_ack`` wait in ``reg_clk`` cycles against the bound of 12.

In the same run the mutant check caught 28 of 30 mutants over all modules and 19 of 20 in control logic, with two more in control logic proved equivalent. Mutant 16, the bypass of ``u_reg_reset`` stuck inactive, was caught by ``test=reg_reset,test_mode``. Coverage reached 737 of 737 lines and 327 of 328 branches. The ``test_mode`` arm of the reset synchronizer, which run whole-1 left uncovered, is now reached, and the one branch left is the saturating arm of the sorter's pT feature (``rtl/puw_sorter.sv`` line 125).

The L = 32 command files are checked against the generator by ``make cases-check`` but are not simulated, because the RTL is built at 28 lanes.

Release 1.3
-----------

Release 1.3's bench is release 1.1's with two changes (``rev3/tb.patch``), and it reads its command files from ``tests/cases/rev3/lL``, which the generator writes from the reference model with the mended window rule. Seven of the nine command files are the same as release 1.1's. The bench takes twelve runs at most, so no run is added:

* ``edges`` also holds the window cases. ``BIN_SHIFT`` 0x77 and a cut of 4096 on 64-LSB bins are refused with ``ERR_CONE``. Neutrals just below ``PHI_ORIGIN`` see charged candidates across it, one exactly at the cut and one just outside, for ``PHI_SHIFT`` 1 to 6 and origins from -720 to 719. A neutral past the grid's far end sees bin 15, and one in the gap of the ring sees nothing. Under the old rule 22 of the run's 68 weights would differ.
* ``virus`` uses 64-LSB bins and a cut of 1024, since ``PHI_SHIFT`` 7 is refused. Its neighbours sit 21 and 22 LSB from the neutral, so they stay in the cone and their features still flip every bit. The model's toggle figure is 18.9 bits per lane and cycle at 28 lanes, as for the old virus, but the output weight is now a constant.
* ``access_reset`` ends with trials in which both resets meet one access. ``reg_rst_n`` falls 5 ns before a ``reg_clk`` edge R0 and rises 35 ns after it, so the register reset takes effect at R2. The host raises ``reg_req`` at R0, ``rst_n`` falls 2 ns after R0, and the core reset ends at a chosen phase around R2, found within 25 ps by letting the two clocks drift. The phase runs in eighths of a core cycle from 4 cycles before R2 to 8 after it for a ``COMMIT``, and from 2 before to 4 after for a ``FETCH``, a ``CONE`` write and a read. After both resets the bench checks that ``reg_ack`` never rose for the withdrawn access, reads ``ID``, sends an empty ``last`` word on each stream and reads ``STATUS``. When the core reset was still asserted at R2, ``STATUS`` must be exactly ``IDLE``, and the staging word and weight memory must show that nothing was executed. When the core reset ended first, the access may have been executed.

Run rev3-bench-1 is sign-off's lock, design, bench, coverage and mutant checks on release 1.3's sources (``make bench-rev3``). Every run passed, with 145 cycles per event and a latency of 54 cycles. Lines and branches were covered in full (755 and 342), and the mutant check caught 28 of 30 over all modules and 19 of 20 in control logic. Its survivors are mutants 3, 9 and 97 of run bench-1, described below, and the draw put no mutant in release 1.3's new logic.

In run rev3-probe-1 we built release 1.3's bench with Verilator on release 1.2's RTL. ``access_reset`` found 32 faults, each a ``COMMIT`` or ``FETCH`` executed when the core reset ended in the first two core cycles after the register reset took effect (``STATUS`` 0x600 for 0x200), and ``edges`` failed on a weight word. In run rev3-probe-2 the same bench on release 1.3's RTL with the wait after a core reset cut to one cycle (``awake`` taken from the first stage) found 16 faults, a ``COMMIT`` or ``FETCH`` executed in each of the eight phases of the first core cycle after R2. These probes changed copies outside the repository.

Known weaknesses
----------------

Sign-off's mutant check passes (26 or more of 30 over all modules, 14 or more of 20 in control logic), and line and branch coverage pass, on the runs above at 28 lanes. These mutants of the draw in run bench-1 survive, and no run of the bench tells them from the design:

* Mutant 3, ``wmem_addr[0]`` inverted at the weight memory. Every commit, fetch and frame read moves to the same other word, so nothing at the pins changes.
* Mutant 9, BIST's weight-memory enable stuck on. The extra reads go to no output.
* Mutant 97 (control logic), the gather's window-valid register never reloaded, in a run whose registers start at all ones. Every window bin then counts as inside the grid, but a bin outside the grid aliases to a bin on the far side of the region, whose candidates the cone test always removes. From a start at zero the same mutant is caught by every run.

Two further draws were run on the ECO level's patched RTL with ``--seed 2`` and ``--seed 3``, as a probe and not as part of sign-off (run eco1-mutants). The draw of seed 3 passes the bars, and one of seed 2 catches 25 of 30 over all modules, one short of the bar. Their survivors are listed here and have no better test yet:

* seed 2: an inverted bit of the constant 1440 in the phi wrap of ``puw_offset``, the BIST clock gate fed by an inverted clock, ``param_hit`` stuck at 1 in the ``W3`` decode, ``inflight_set``'s transfer condition stuck at 0 in ``puw_network``, an inverted constant bit in the ``FEATURE_SHIFT`` read, the register port's read-data capture condition inverted (the data is then captured in every cycle but the one with the acknowledge, and the core holds it the same while ``reg_ack`` is high), and the gather's ``step[2]`` stuck at 1;
* seed 3: the register port's request-field capture stuck on (the host holds the fields until ``reg_ack``, and the core has taken them by then), the gather's ``step[2]`` stuck at 1, ``gate_force`` stuck at 0 in the binner's clock gate enable, and bank 0's BIST write enable stuck at 1 in its mux.

Of the mutants that these draws put in the new logic of the ECO, the one drawn (``unstaged_error_q`` never set, seed 2) was caught by ``access_reset``.

Other gaps:

* No run resets the core domain in mid-run with ``test_mode`` high. The bypass of ``u_core_reset`` is used only by the power-on reset of ``test=reg_reset,test_mode``, and no mutant of it was drawn, so we do not know whether a stuck bypass there would be caught.
* The core reset sweep runs on an idle engine. No run asserts ``rst_n`` while a register access and stream traffic are both in flight.
* With the 3-cycle reset the pins cannot tell a write or a ``BIST`` start executed before the reset from one executed after it, so a second execution there is caught only by the acknowledge count and the wait of the next access. The 80-cycle reset decides both cases.
* After a ``BIST`` start the sweep reads back one word of the weight memory. The charged banks and the neutral queue are not read.
