Bhiwandi-PUW integration notes
==============================

``puw_engine`` is one pileup-weighting engine, and the correlator die places twelve copies, one per detector region. Each copy is a hard block of 205.362 x 136.890 um with its own clock tree, power grid and scan chains. These notes give what the die needs to place, wire, time, test and power it. The ports and their behaviour are specified in the Bhiwandi-PUW interface document, and the function and floorplan in the Bhiwandi-PUW plan.

Every figure names the run that made it. Run clean-4 is a routed database that went through the whole sign-off run (verdict SIGNOFF FAIL, clock slew at TT on one leaf net), with the grid that passes the IR limit at the worst bump offset; its power, IR and keep-out figures are given here, and ``make signoff`` built the views from it. The port timing and model tables come from release 1.3's final database of run rev3-2 and its views (run views-6, built by ``make views`` with release 1.3's constraints and compared by ``make model-compare``). The table of clock arrivals from the pin comes from run clean-2 and its views (run views-2) on the old grid, and was not measured again. The pin positions and the clock insertion from the pin come from run whole-1, whose views run views-1 built and checked, and the scan chains from our scan check of run rev3-2. Runs whole-1, clean-2 and clean-4 built release 1.0's RTL, and release 1.3's RTL is release 1.1's with the mends that section Errata of releases 1.0 to 1.2 describes. The pin figures were not compared between these runs.

Views
-----

``make views`` writes the hand-off views into ``build/views`` from the routed database in ``VIEWS_DB`` (by default the flow's own results).

=======================  ================================  ==============================================================
view                     file                              contents
=======================  ================================  ==============================================================
layout                   ``puw_engine.gds``                the routed block with its cells, as the flow streamed it
abstract                 ``puw_engine.lef``                size, signal pins, VDD and VSS pins on M8 and M9, obstructions
timing model, SS         ``puw_engine_slow.lib``           0.63 V, 100 C, mode func
timing model, FF         ``puw_engine_fast.lib``           0.77 V, 0 C, mode func
netlist                  ``puw_engine.v``                  the routed netlist without physical-only cells
parasitics               ``puw_engine_slow.spef``,         the routed block's extraction
                         ``puw_engine_fast.spef``
constraints              ``puw_engine_func.sdc``,          each mode's constraints as read on the routed block
                         ``puw_engine_scan_shift.sdc``,
                         ``puw_engine_mbist.sdc``
=======================  ================================  ==============================================================

Each Liberty model is written in a session that loads its own corner only. It is made from the functional constraints with ``set_driving_cell`` taken out, because the model generator would count the driver into every arc and the die's timer adds its own. The kit has one set of extraction rules, so the two SPEF files hold the same parasitics under each corner's name. The mode SDC files give port delays against the clock pin of one register inside the block, which is how the specification's budgets count from the mean clock arrival. They serve flat timing of the die with the block's netlist and SPEF, and mean nothing to a timer that sees only the model.

The abstract obstructs M1 to M7 over the whole block, except that M1 to M4 are left open over the keep-out, which holds no shape of the block on those layers. M8 and M9 carry no obstruction. Their straps are the VDD and VSS pins: 22 of each rail on M8, and 33 VDD and 34 VSS straps on M9 (release 1.3's abstract, run views-5).

How far the model can be trusted
--------------------------------

``make model-compare`` times the two models in a one-instance wrapper and the routed block on its netlist and SPEF, under the same conditions: a ``BUFx2_ASAP7_75t_L`` driver on every data input, 10 fF on every output, zero port delays, and no driver or uncertainty on the clocks. A figure is then the port's own requirement against the clock edge at the ``clk`` or ``reg_clk`` pin. For an input, setup is how long before the edge the data must be stable and hold is how long after. For an output, latest and earliest are the clock-to-output times. The tables give the worst port of each interface, for the model, for the block with nominal delays, and for the block with the 5% derates of the mode files (10% on the SRAMs), all in ps (run views-6: ``make views`` with release 1.3's constraints and ``make model-compare`` on release 1.3's final database of run rev3-2).

At SS:

============================  ========  =======  ==============  ==============
interface                     figure    model    block, nominal  block, 5% OCV
============================  ========  =======  ==============  ==============
``ch_*`` in                   setup     53.4     56.4            74.0
``ch_*`` in                   hold      262.4    258.9           283.7
``nu_*`` in                   setup     -129.4   -125.8          -98.0
``nu_*`` in                   hold      260.9    258.2           283.4
``wt_ready``                  setup     -22.1    -18.3           16.4
``wt_ready``                  hold      212.2    209.1           238.1
``rst_n``                     setup     -246.5   -242.9          -220.8
``reg_*`` in                  setup     300.2    303.9           323.5
``reg_*`` in                  hold      2.5      0.4             6.4
``reg_rst_n``                 setup     24.2     27.9            34.4
``reg_rst_n``                 hold      4.6      2.1             8.9
``ch_ready``, ``nu_ready``    latest    728.0    704.4           739.7
``ch_ready``, ``nu_ready``    earliest  687.5    506.1           480.8
``wt_*`` out                  latest    664.9    636.7           668.6
``wt_*`` out                  earliest  534.7    491.5           466.9
``reg_*`` out                 latest    236.7    209.8           220.2
``reg_*`` out                 earliest  204.5    173.2           164.5
``scan_in``                   setup     98.1     102.6           111.5
``scan_in``                   hold      301.8    298.8           322.4
``scan_out``                  latest    722.6    688.7           723.2
``scan_out``                  earliest  312.9    276.0           262.2
============================  ========  =======  ==============  ==============

At FF:

============================  ========  =======  ==============  ==============
interface                     figure    model    block, nominal  block, 5% OCV
============================  ========  =======  ==============  ==============
``ch_*`` in                   setup     13.3     14.7            24.9
``ch_*`` in                   hold      173.1    171.4           185.8
``nu_*`` in                   setup     -96.2    -94.3           -78.5
``nu_*`` in                   hold      172.5    171.1           185.4
``wt_ready``                  setup     -42.7    -41.1           -21.7
``wt_ready``                  hold      160.3    159.0           175.3
``rst_n``                     setup     -153.3   -151.8          -138.7
``reg_*`` in                  setup     157.0    158.5           169.3
``reg_*`` in                  hold      9.3      8.2             11.5
``reg_rst_n``                 setup     5.8      7.3             11.0
``reg_rst_n``                 hold      11.1     9.8             13.4
``ch_ready``, ``nu_ready``    latest    410.7    398.6           418.5
``ch_ready``, ``nu_ready``    earliest  388.1    289.2           274.7
``wt_*`` out                  latest    362.9    350.2           367.7
``wt_*`` out                  earliest  313.0    291.4           276.8
``reg_*`` out                 latest    124.1    111.7           117.3
``reg_*`` out                 earliest  112.2    96.2            91.4
``scan_in``                   setup     39.0     40.9            45.4
``scan_in``                   hold      182.5    181.0           195.0
``scan_out``                  latest    424.3    411.0           431.5
``scan_out``                  earliest  165.1    147.3           139.9
============================  ========  =======  ==============  ==============

With nominal delays the model's input checks are within 5.3 ps of the block at every port at SS and within 2.4 ps at FF, scan inputs included. The model was made with an ideal input transition, so it asks less setup than the block at every input, by 3.0 to 4.9 ps at SS and 1.2 to 2.4 ps at FF. It asks more hold than the block at every input, by 2.1 to 5.3 ps at SS and 1.1 to 2.2 ps at FF. The latest clock-to-output is 22.8 to 28.2 ps pessimistic at SS and 11.6 to 12.7 ps at FF, and on ``scan_out`` 33.8 to 36.0 ps and 13.1 to 15.2 ps. The die's derates do reach the model's clock-to-output arcs, and with the 5% derates on both sides the model stays pessimistic there by about the same amounts (24.0 to 29.6 ps at SS and 12.2 to 13.4 ps at FF, and 35.5 to 37.8 ps and 13.8 to 15.9 ps on ``scan_out``). Release 1.3's clock insertion is about 9 ps shorter than release 1.2's at SS, with a mean ``clk`` arrival of 382 ps against 391 ps (sign-off, runs rev3-2 and clean-8). Release 1.3 is a new layout, though, and against the edge at the clock pins some of its worst-port figures differ from release 1.2's of run views-3 by far more than that. At SS the block asks 80.8 ps more setup on ``reg_*`` and 56.5 ps less on ``nu_*``, for example. Against the mean clock arrival, which the budgets use, the slack at the ports is in the last table below. Three things need care when the die is timed with the model:

- The model holds no on-chip variation of its own. With the 5% derates the block needs up to 38.3 ps more setup and 25.8 ps more hold at its inputs than the model states at SS, and 21.0 and 15.7 ps at FF. The largest is on ``wt_ready`` each time except hold at FF, where ``scan_in`` needs 15.7 ps and ``wt_ready`` 14.9 ps. The die's derate does not reach inside the model's check arcs, so these amounts must be added as margin at the block's inputs.
- The model gives only the latest clock-to-output, which it uses for the earliest as well. The block's outputs can change up to 184.8 ps earlier than the model says at SS (``ch_ready``) and 98.9 ps earlier at FF (``nu_ready``). On ``wt_*`` and ``reg_*`` the error is up to 48.0 ps at SS and 23.7 ps at FF, and on ``scan_out`` up to 56.7 ps and 29.3 ps. Hold at the die's registers behind ``puw_engine`` must be checked against the block's earliest column, or on the block's netlist.
- ``rst_n`` has a setup arc and no hold arc, as the mode files give it no hold check (it only reaches the reset synchronizer).

Pins
----

Signal pins sit on M4 on the west and east edges and on M5 on the south edge, 283 in all. Positions are the pin centres in um from the block's south-west corner, along the edge. The pin placer set the order of the bits, which is not the index order, and the LEF gives each bit's place (run views-1).

====================================  ======  =====  =====================  ================================================
pins                                  side    layer  position (um)          notes
====================================  ======  =====  =====================  ================================================
``nu_data[63:0]``                     west    M4     25.548 to 31.788       ``nu_ready`` at 30.252, ``nu_valid`` at 31.692
``clk``, ``rst_n``                    west    M4     70.284, 70.380         middle of the edge
``ch_data[63:0]``                     west    M4     72.492 to 132.684      ``ch_valid`` at 77.196, ``ch_ready`` at 77.292
``wt_ready``, ``wt_valid``            east    M4     80.652, 80.748
``wt_data[31:0]``                     east    M4     94.668 to 135.852
``scan_in[15:0]``                     south   M5     0.780 to 2.220
``scan_en``                           south   M5     3.948
``scan_out[15:0]``                    south   M5     9.228 to 24.108
``test_mode``, ``reg_clk``            south   M5     103.788, 104.268
``reg_wdata[31:0]``                   south   M5     104.460 to 113.388     ``reg_rst_n`` at 104.556
``reg_addr[11:0]``                    south   M5     106.572 to 112.140     ``reg_req`` at 107.244, ``reg_ack`` at 107.436,
                                                                            ``reg_write`` at 108.876
``reg_rdata[31:0]``                   south   M5     124.908 to 136.524
====================================  ======  =====  =====================  ================================================

The block routes its own signals on M2 to M7, and no die signal can cross it: M1 to M7 are obstructed and M8 and M9 are covered by the supply straps.

Clocks
------

``clk`` runs at 0.998 ns with 30 ps of setup and 8 ps of hold uncertainty. ``reg_clk`` runs at 10 ns and has no phase relation to ``clk``. Port budgets count from the mean clock arrival at the block's registers, so the die's tree should balance to that arrival and not to the pin.

On the routed block of release 1.3 (sign-off, run rev3-2) the mean arrival of ``clk`` at the registers is 382 ps at SS, 285 ps at TT and 230 ps at FF. That is 6 to 9 ps earlier than on release 1.2's database of run clean-8 (391, 292 and 236 ps) and still later than on release 1.0's database of run clean-2 (313, 228 and 180 ps), since the designed tree of releases 1.2 and 1.3 pads every region to the deepest subtree. ``reg_clk`` arrives 72, 53 and 42 ps after its source (71, 52 and 41 ps in run clean-8, and 75, 55 and 43 ps in run clean-2). The die's tree must balance to release 1.3's arrival when release 1.3 replaces release 1.2. No register on a port path is more than 37 ps from the mean arrival of its clock (run rev3-2). These sign-off figures include the ``BUFx2_ASAP7_75t_L`` that the specification puts in front of every input, clocks included, which is slow into the 16 to 17 fF that the ``clk`` pin presents. From an ideal edge at the pin, run views-1 measured the figures below on the database of run whole-1, whose sign-off arrivals were 320 and 184 ps for ``clk`` and 76 and 44 ps for ``reg_clk`` at SS and FF. They have not been taken from runs views-2 to views-6, so they describe neither the database of run clean-2 nor those of releases 1.2 and 1.3.

=============  ======  ============================  =========================  ===========================
clock          corner  mean arrival, sign-off        mean arrival from the pin  insertion from the pin,
                       (clean-2)                     (views-1, whole-1)         fastest to slowest sink
=============  ======  ============================  =========================  ===========================
``clk``        SS      313 ps                        267 ps                     239 to 304 ps
``clk``        TT      228 ps                        not run                    not run
``clk``        FF      180 ps                        165 ps                     148 to 195 ps
``reg_clk``    SS      75 ps                         62 ps                      59 to 66 ps
``reg_clk``    TT      55 ps                         not run                    not run
``reg_clk``    FF      43 ps                         38 ps                      35 to 40 ps
=============  ======  ============================  =========================  ===========================

The insertion range is for the rising edge with nominal delays. On the database of run whole-1 its fastest sink was the clock pin of a bank macro, and with the 5% derates it widened to 227 to 319 ps at SS and 141 to 205 ps at FF. The ECO stage of run clean-2 has since moved the clock pins of bank 3, the queue and the weight memory later, so on its database the fastest sink can be a different one. The Liberty models carry the nominal range of their own database as their clock-tree arcs.

Port timing and hold margin
---------------------------

==================================  ========  ==============================
interface                           budget    clock
==================================  ========  ==============================
``ch_*``, ``nu_*``                  450 ps    ``clk``, both directions
``wt_*``                            400 ps    ``clk``, both directions
``reg_*``                           5 ns      ``reg_clk``, both directions
``scan_*``                          4 ns      both clocks, in scan shift
==================================  ========  ==============================

A budget is the part of the period that the die takes outside the block, counted from the mean clock arrival at the block's registers. Every input is timed with a ``BUFx2_ASAP7_75t_L`` driver and every output with 10 fF, and the minimum delay outside is 0 in both directions. The slack that is left at the ports in mode func, with the mode file's derates and uncertainty as sign-off reads them, is (ps, run views-6 on release 1.3's database of run rev3-2):

============================  ===========  ==========  ==========
interface                     setup, SS    hold, SS    hold, FF
============================  ===========  ==========  ==========
``ch_*`` in                   40.0         53.5        16.3
``nu_*`` in                   211.9        53.8        16.7
``wt_ready``                  147.5        99.1        26.8
``rst_n``                     473.0        -           -
``reg_*`` in                  4582.1       35.4        12.0
``reg_rst_n``                 4871.3       32.9        10.0
``ch_ready``, ``nu_ready``    180.3        125.5       55.7
``wt_*`` out                  301.4        111.6       57.8
``reg_*`` out                 4811.4       104.0       50.8
``scan_in``                   331.7        14.8        7.1
``scan_out``                  247.6        139.8       62.8
``scan_en`` to ``clk``        2681.8       18.9        10.3
``scan_en`` to ``reg_clk``    3196.3       1367.2      830.1
============================  ===========  ==========  ==========

The ``scan_en`` rows are mode scan_shift, against its 4 ns budget, at the flip-flops of each clock, from ``make survey-scan-en`` (OpenSTA with release 1.3's scan-shift constraints and extraction on the database of run rev3-2, run scan-en-4).

Hold is tightest at FF on ``scan_in`` (7.1 ps), then on the register-port inputs (10.0 ps on ``reg_rst_n``, 12.0 ps on the others) and the core inputs (16.3 ps on ``ch_*``, 16.7 ps on ``nu_*`` and 26.8 ps on ``wt_ready``). At SS too, ``scan_in`` has the least hold slack (14.8 ps). A die path that reaches an input earlier than the mean clock arrival at the block's registers by more than these margins fails hold, so the die must not skew its ``clk`` late at a copy against the sources of its inputs. ``scan_in`` is timed here at the core period with ``scan_en`` low. In scan shift it has 4 ns. In scan shift, release 1.3 references ``scan_en`` to both clocks with its 4 ns budget, times its setup and hold at each clock's flip-flops from that clock's reference, and bounds the paths from one reference to the other clock's flip-flops by one shift period. Its worst setup path at SS ends at ``output_layer/product[0][10]`` (2,681.8 ps, from the ``reg_clk`` reference under that bound), its worst hold path at FF at ``u_intake/word_eta[0]`` (10.3 ps), and its hold at the 81 ``reg_clk`` flip-flops of chain 15 and the register port is 830.1 ps at FF (1,367.2 ps at SS), least at ``u_reg_port/port_wdata[1]`` (run scan-en-4). Releases 1.0 to 1.2 hold ``scan_en`` by case analysis in every mode, so it is not timed there.

Resets
------

Both resets are active low and synchronized inside the block, each to its own clock, and they act synchronously because the scan flip-flops have no asynchronous reset. A reset takes effect at the third rising edge of its clock after the pin falls and ends at the third rising edge after it rises, so a pulse must last at least three cycles of its clock, and both clocks must run during it. At power-up we assert both, run both clocks, and release them in either order.

After ``rst_n`` each stream drops its words up to and including its first ``last`` word, so the regionizer should follow the reset with one empty ``last`` word on each stream (bits 62 and 63 set), as the testbench does. Otherwise the first event is lost.

==============================  =================================================================================
reset alone                     what happens
==============================  =================================================================================
``rst_n`` (core domain)         ``ch_ready``, ``nu_ready`` and ``wt_valid`` are low while it is asserted. Events,
                                neutrals and weights in flight are lost. Every register but ``ID`` returns to its
                                reset value, so the configuration, the biases, the shifts and ``SET_SELECT`` must be
                                written again. The weight memory keeps its words, but the staging word is cleared,
                                so every ``STAGE`` word is written again (or the word fetched) before a ``COMMIT``.
                                A register access that meets the reset is executed once, before or after it, and
                                a ``COMMIT`` after it is refused with ``ERR_UNSTAGED`` (see the interface, Resets).
``reg_rst_n`` (register port)   ``reg_ack`` is low while it is asserted. An access in flight is executed entirely
                                or not at all, and a read has no side effect. The first request after the reset is
                                held until the core has finished any access it had seen, and is then executed
                                normally. The core and its traffic go on undisturbed.
==============================  =================================================================================

Erratum of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

In release 1.0 a core reset clears the core's acknowledge. If that happens before the register domain has sampled it, the request is still pending after the reset and the access is executed a second time. A ``COMMIT`` executed after the reset writes the cleared staging word, a word of zeros, into the weight memory, which keeps it through the reset, and nothing at the pins shows it. A ``BIST`` start runs a second time. A ``COMMIT`` whose request reaches the core only after the reset writes zeros as well, and ``reg_ack`` can rise during the reset for an access the core acknowledged before it. The bench runs ``access_reset`` and ``bist_reset`` show each of these on the RTL of release 1.0 (run eco1-bench-released).

With release 1.0 the die must keep the register port idle around a core reset: ``rst_n`` falls only with ``reg_req`` and ``reg_ack`` low, and the host raises no request until the core reset has ended. After the reset it stages all eight words again before the first ``COMMIT``. Release 1.1 (the ECO level ``puw_engine_eco1``) removes the need for this rule.

Errata of releases 1.0 to 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0 to 1.2 leave out the step of the phi window that follows the ring at ``PHI_ORIGIN`` (plan, section Window) and accept ``PHI_SHIFT`` 7, with which the cone rule lets ``DR2_CUT`` reach 4096. A neutral within a cone radius below ``PHI_ORIGIN`` therefore gets no neighbours from across it, and with ``PHI_SHIFT`` 7 neither does a neutral at the far end of the grid, so those neutrals get a wrong weight and nothing at the pins shows it. The die can avoid neither with these releases while neutrals arrive from the whole ring. Release 1.3 (``puw_engine_rev3``) forms the window on the ring and refuses ``PHI_SHIFT`` 7.

In releases 1.0 to 1.2 an access that a register reset withdraws can still be executed when the core reset ends within about two core cycles after the register reset takes effect. A withdrawn ``COMMIT`` is then refused and sets ``ERR_UNSTAGED``. With these releases the die must not let the core reset end in the first three core cycles after the register reset takes effect. Release 1.3 acts on the synchronized request only from the third core cycle after a core reset.

Programming
-----------

The register port is a 4-phase request/acknowledge handshake on ``reg_clk`` (interface, Register port). After both resets we program a copy in this order:

1. Run the memory BIST if wanted: write 1 to ``BIST`` bit 0 while ``STATUS.IDLE`` is set. The write is acknowledged when the March C- run over the ten memories ends, with ``BIST_DONE`` set, ``BIST_FAIL`` set on a fault and ``BIST`` bits [9:0] naming the failed memories. A run leaves every memory word zero and clears ``SET0_LOADED`` and ``SET1_LOADED``, so it must come before the weights.
2. Write ``ETA_ORIGIN``, ``PHI_ORIGIN``, then ``BIN_SHIFT`` and ``CONE`` and ``FEATURE_SHIFT``. The cut and the bin widths are checked together (``DR2_CUT`` at most 4^(m-1), m the smaller shift), so we widen the bins before raising the cut and lower the cut before narrowing the bins. Release 1.3 also refuses ``PHI_SHIFT`` 7, so its widest phi bins are 64 LSB and its largest cut 1024. A refused write sets ``STATUS.ERR_CONE``.
3. Load the weights of a set that no event uses. For each word c of set s, write the eight ``STAGE`` registers and then ``COMMIT`` with address 32s + c. At 28 lanes a set has 23 layer-1 words and 5 layer-2 words (c = 0 to 27). Then write ``B1``, ``B2``, ``W3``, ``B3`` and ``SHIFT`` of the set. A write to a busy set is refused and sets ``ERR_SET_BUSY``.
4. Write ``CTRL.SET_SELECT``, which takes effect at the next event's first charged word, and check that ``STATUS`` shows the set loaded (``SET0_LOADED`` or ``SET1_LOADED``) and no error bit before the streams start. ``CTRL.GATE_FORCE`` stays 0 in normal operation.

Weights can be swapped in operation the same way, into the idle set, followed by a change of ``SET_SELECT``.

Scan
----

With ``test_mode`` high the reset synchronizers are bypassed, and ``scan_en`` high opens every clock gate and selects the scan input of every flip-flop on a chain. In shift both clocks run at 10 ns with 4 ns of budget each way on the scan ports. Memory BIST is run through the register port, not through scan. The chains, as traced in release 1.3's final netlist by our scan check (run rev3-2):

=========  ============  ==========  ===============================
chains     clock         length      output against input
=========  ============  ==========  ===============================
0 to 14    ``clk``       528 or 529  inverted on chains 3, 7, 11, 14
15         ``reg_clk``   81          inverted
=========  ============  ==========  ===============================

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``, and no chain changes clock. Chains 3, 7, 11 and 14 hold 529 flip-flops and the others 528, 8,005 in all. Synchronizer stages and reset synchronizers are not on a chain.

Power
-----

At the power virus (every lane at full toggle, both streams at full rate, every clock gate forced open) one copy draws 119.2 mW at TT (sign-off, run clean-4; 119.0 mW in run clean-2 with the old grid), averaged over the whole 12.2 us run. Of that, 96.8 mW is in the macros: their Liberty power plus the specification's 4 mW for each bank and the queue and 8 mW for the weight memory, each read every cycle. The standard cells draw the rest. In the part of each run that streams weights, the standard cells draw 28.6 mW at the virus and 16.2 mW at the sustained workload at TT, a ratio of 1.768 (our own check on the final netlist of runs clean-2 and clean-4). Twelve copies therefore draw about 1.43 W at the virus. ``make virus`` runs the virus on a netlist and writes its activity as SAIF, which is the stimulus for the die's own power and IR runs.

The grid assumes one 50 um bump array over the block, shared by both rails, with VDD and VSS alternating like a checkerboard and a 16 um landing on each bump. Each rail's bumps then lie on a 70.7 um diagonal lattice. A bump feeds the block only where its landing covers one of the block's M9 straps of its rail (2 um wide at a 6 um pitch, the rails alternating, the first VSS strap 2.24 um from the block's west edge). Sign-off feeds the block at the points of ``signoff/puw_engine.bumps.toml``, which holds the worst offset of a sweep over one period of the array in x and y on the routed block (``make ir-sweep``, runs ir-offset-1 and ir-sweep-2): VSS on the bump at (45, 40) um from the block's south-west corner. The south-west corner then lies 50 um or more from the nearest VDD bumps, and the VDD bumps at (-5, 40) and (-5, 140) um land beside the block.

The static drop of the block alone, at virus power with ideal supplies at the bumps, is then 2.30% on VDD (16.1 mV, at bank 4 in the south-west) and 1.19% on VSS (8.35 mV) of the 0.7 V supply (sign-off, run clean-3), within the specification's 2.4% for the block. Our own study reads 2.35% on VDD at the same offset (run ir-sweep-2). The specification allows 3% per rail at 1.25 times virus power for the block and the die together. At 1.25 times virus power and the worst offset the block alone takes about 2.88% on VDD, which leaves the die's grid and bumps 0.12% (0.8 mV) on that rail, and about 1.49% on VSS, which leaves 1.51%. At a copy whose offset is kinder the block takes less (2.11% and 1.56% at offset (5, 0) with the old grid, run clean-1). The die's own drop must be allotted accordingly, or the worst offsets kept away from the copies.

Keep-out
--------

The 15 x 15 um keep-out for the die's process monitor and thermal sensor lies at (106.788, 95.823) to (121.788, 110.823) um, with its lower-left corner at 52% of the block's width and 70% of its height. It holds no cell and no shape on M1 to M4. Above it the block's GDS covers this share of the keep-out (GDS of run clean-3, ``scripts/keepout_layers.py``; the grid of that run covers M6 and M7 far more than the one of run views-1, which read 16.2% and 20.3% there):

=====  ==========
layer  covered
=====  ==========
M1-M4  0%
M5     12.4%
M6     44.9%
M7     80.8%
M8     66.7%
M9     66.7%
=====  ==========

The die may place the monitor in the keep-out and wire it on M1 to M4 inside it. Its connections can only leave through the gaps of the block's M5 to M9 above it, and the abstract obstructs M5 to M7 there in full, so the path out must be agreed with the block and drawn with a detailed view of that window. The LEF's outline covers the keep-out too, so the die's placer must be allowed to place the monitor over the block.

Estimates
---------

The SRAM views are typical only. Sign-off times the macros with a 10% derate at SS and FF, so the block's internal slack on paths through a macro is an estimate. The macro power is the specification's figure added to the typical Liberty power, so the power, the IR drop and the share of the die's IR budget above are estimates as well. The port figures of the model comparison do not pass through a macro. The power figures come from a run without cell delays, so glitch power is left out.
