Bhiwandi-PUW plan
=================

Bhiwandi-PUW weights neutral particle candidates for pileup in a Level-1 trigger correlator. For every neutral we collect the charged candidates around it, keep the eight leading ones by transverse momentum, and run a small INT8 dense network on their features. The result is an 8-bit weight per neutral. The engine is one of twelve on the correlator die, one per detector region, and runs at 1.002 GHz, 25 times the 40.08 MHz bunch-crossing rate. An event arrives every 150 cycles (six crossings), and the engine must keep up with that for ever.

The network and the fixed-size, zero-padded neighbour input follow "Advancing the CMS Level-1 Trigger: Jet Tagging with Deep Sets at the HL-LHC" (sections 2 and 2.1), with neighbours in place of jet constituents. The ports, stream words and registers are given in the Bhiwandi-PUW interface document. This plan gives the function bit by bit, then the units, the floorplan, the clocks and the power grid.

Function
--------

All arithmetic is in two's complement integers. ``a >> s`` is a shift to the right that rounds toward minus infinity, and ``clamp(x, lo, hi)`` limits x to the range. The per-event snapshot of the configuration registers (interface, Event pairing) supplies ``eta_origin``, ``phi_origin``, ``eta_shift``, ``phi_shift``, ``cut``, ``fshift`` and the weight set.

Binning
~~~~~~~

The region is split into 8 eta bins by 16 phi bins. Each bin is ``2^eta_shift`` LSB wide in eta and ``2^phi_shift`` LSB wide in phi. For a charged candidate:

* ``de = eta - eta_origin`` (13 bits). The candidate is outside when ``de < 0`` or ``e = de >> eta_shift`` is above 7.
* ``dp = phi - phi_origin`` (12 bits), plus 1440 when it is negative. The candidate is outside when ``p = dp >> phi_shift`` is above 15.

An outside candidate is dropped and counted in ``CNT_OUTSIDE``. Bin (e, p) keeps its first four candidates, numbered n = 0 to 3 in arrival order, so it keeps the four with the highest pT. A fifth is dropped and counted in ``CNT_BIN_FULL``. Candidate n goes to bank ``b = 4 e[0] + 2 p[0] + n[0]`` at address ``{half, e[2:1], p[3:1], n[1]}``, where half is the event's bank half. Any 2 x 2 window of bins therefore touches each of the eight banks exactly once for each value of n[1].

Window
~~~~~~

For a neutral, ``de`` and ``dp`` are formed as above, and ``dp`` is then taken as ``dp - 1440`` when it is 1280 or more, so it runs from -160 to 1279. Then ``en = de >> eta_shift`` and ``pn = dp >> phi_shift`` (either may lie outside the bins). The window's lower eta bin is ``e0 = en - 1`` when the neutral lies in the lower half of its bin (``eta_shift > 0`` and bit ``eta_shift - 1`` of ``de`` is 0), and ``e0 = en`` otherwise. ``p0`` follows from ``pn`` and ``dp`` in the same way. The window holds the bins e0 and e0 + 1 by p0 and p0 + 1. Bins outside the 8 x 16 grid are empty.

The gather reads the window in two cycles. In cycle ``s`` (0 or 1) every bank returns candidate ``n = 2s + n[0]`` of one window bin. Each candidate gets the gather index ``j = 8 s + b``, which breaks ties in the sorter. A candidate is present when its bin is inside the grid and n is below the bin's count.

Because the cone radius is at most half a bin, and the step on ``dp`` brings a neutral just below ``phi_origin`` next to phi bin 0, the window holds every charged candidate that can lie in the cone. For example, with 64-LSB bins a neutral 10 LSB above the lower edge of its bin uses the bin below and its own, and a cone of radius 32 reaches 22 LSB into the bin below.

The step on ``dp`` follows the ring at ``phi_origin``. The register port refuses a ``phi_shift`` of 7 (interface, Cone rule), so the phi bins end at an offset of 1023 or below and the cone radius is at most 32 LSB. A neutral whose cone reaches the last bin has an offset of at most 1055 and keeps it, while a neutral within a cone radius below ``phi_origin`` has an offset of 1408 or more and is moved. A moved neutral can have in-cone charged candidates only in phi bin 0, across ``phi_origin``, and its window holds that bin. For example, with ``phi_shift`` 6 and ``phi_origin`` 0 a neutral at phi -5 has ``dp`` = 1435, taken as -5. Then ``pn`` = -1 and the neutral lies in the upper half of its bin, so the window holds phi bins -1 and 0 and sees a charged candidate at phi 5 in bin 0 (dphi = 10). With a ``phi_shift`` of 7 the 16 bins would span 2048 LSB, longer than the 1440 LSB ring, and a neutral near the end of the ring could need three phi bins.

Distance and features
~~~~~~~~~~~~~~~~~~~~~

For each present candidate, with c for the charged candidate and n for the neutral:

* ``deta = eta_c - eta_n`` (13 bits).
* ``dphi = phi_c - phi_n`` (12 bits), minus 1440 when it is 720 or more, plus 1440 when it is below -720.
* ``ceta = clamp(deta, -127, 127)`` and ``cphi = clamp(dphi, -127, 127)``.
* ``dr2 = ceta^2 + cphi^2`` (15 bits, unsigned).
* The candidate is in the cone when ``dr2 <= cut``.

The clamp cannot move a candidate into the cone, because the cone rule keeps ``cut`` at most 1024 and 127^2 is larger. The five INT8 features of an in-cone neighbour are:

=====  ==========  ==============================================
f      feature     value
=====  ==========  ==============================================
0      pT          ``min(pt_c >> 2, 127)`` (1 GeV per LSB)
1      d-eta       ``ceta >> fshift``
2      d-phi       ``cphi >> fshift``
3      dR squared  ``min(dr2 >> (2 fshift), 127)``
4      valid       64
=====  ==========  ==============================================

Sorter
~~~~~~

Of the in-cone candidates, the sorter keeps the eight with the highest ``pt_c``, ranked r = 0 to 7 from the highest. Equal pT values are ranked by the smaller gather index first. Ranks without a neighbour are zero-padded: all five features are 0. The network input is ``x[5r + f]`` for 40 values of i = 5r + f.

Network
~~~~~~~

The weight set s of the neutral's event supplies W1 (16 x 40), W2 (8 x 16) from the weight memory, and B1, B2, W3, B3, S1, S2 and S3 from the registers. All weights are signed INT8 and all biases signed 16-bit.

* ``acc1[u] = B1[u] + sum over i of W1[u][i] x[i]`` for u = 0 to 15, and ``a1[u] = requant(acc1[u], S1, 127)``.
* ``acc2[v] = B2[v] + sum over u of W2[v][u] a1[u]`` for v = 0 to 7, and ``a2[v] = requant(acc2[v], S2, 127)``.
* ``acc3 = B3 + sum over v of W3[v] a2[v]``, and the weight is ``requant(acc3, S3, 255)``.

``requant(a, S, top)`` is 0 when ``a <= 0`` (ReLU). Otherwise it is ``min((a + r) >> S, top)`` with ``r = 2^(S-1)`` for S above 0 and r = 0 for S = 0, which rounds half up. The accumulators are wide enough for every input (24 bits), so nothing wraps before the requantizer.

MAC array schedule
~~~~~~~~~~~~~~~~~~

The array has L lanes (parameter ``LANES``, 28 to 32). A neutral's frame is n1 layer-1 cycles, one gap cycle and n2 layer-2 cycles, with n1 = ceil(640 / L) and n2 = ceil(128 / L): 25 cycles at 32 lanes and 29 at 28. In layer-1 cycle c lane l forms product p = cL + l of the list ordered by hidden unit, then input. In layer-2 cycle c it forms product p = cL + l of the list ordered by input, then output unit. Each cycle reads one weight word, laid out as the interface document says, and the gap cycle reads none, so the register port can use the memory then. Frames of consecutive neutrals run back to back, also across events, so six neutrals take exactly 150 cycles at 32 lanes.

Layer 1 ends hidden unit u in cycle floor((40u + 39) / L), and layer-2 cycle c first needs unit floor(((c + 1)L - 1) / 8). At 32 lanes unit 15 ends in cycle 19 and is first used in cycle 24, the last of the frame. Weight read, multiply, reduction, accumulation and requantization of a hidden unit therefore share five cycles, and an assertion checks in every simulation that each layer-2 operand is ready when it is used. An added array stage is allowed only at 28 lanes, where the margin is six cycles. Layer 3 runs behind the layer-2 requantizer on eight multipliers of its own, so a neutral's latency never depends on the neutral behind it.

Neutral cap
~~~~~~~~~~~

An event is weighted for at most N = floor(150 / frame) neutrals: 6 at 32 lanes, 5 at 28. Further neutrals are taken and counted (interface, Event pairing), so the engine never falls behind the event period.

Units
-----

Each unit sits in its own module, and every SRAM, clock gate and synchronizer is behind a wrapper. The core domain uses synchronous resets from a reset synchronizer, because ASAP7 scan flip-flops have no asynchronous reset. Datapath registers have no reset.

====================  ==========================================================================
module                function
====================  ==========================================================================
``puw_engine``        top: units, SRAM wrappers, clock gates, reset synchronizers
``puw_frontend``      charged binner, neutral intake and queue, gather, distance, sorter
``puw_network``       array, output layer and output stream, with the weight memory's port
``puw_mac_array``     feature ring, weight reads, ``LANES`` multipliers, reductions, layer 1 and 2
``puw_output_layer``  layer 3 on eight multipliers, output requantizer
``puw_reg_port``      register domain: 4-phase port and reset handshake
``puw_reg_file``      core domain: registers, counters, weight staging, per-set parameters
``puw_bist``          March C- over the ten memories
``puw_stream_out``    skid buffer on ``wt_*``
``puw_sram_*``        SRAM wrappers with the BIST multiplexer
``puw_clock_gate``    ``ICGx1_ASAP7_75t_L``
``puw_sync``          two-stage synchronizer
====================  ==========================================================================

Unit interfaces
~~~~~~~~~~~~~~~

The units meet at these internal interfaces, all on ``clk`` with the synchronous active-high reset ``rst``. ``clear`` is a one-cycle pulse at the end of a BIST run that returns control state to its reset value, as a reset would, but without the stream resynchronization.

Neighbour set, from ``puw_frontend`` to ``puw_network`` (valid/ready):

==================  =====  =======================================================
signal              width  meaning
==================  =====  =======================================================
``nb_valid``        1      a neighbour set is offered
``nb_ready``        1      the array takes it in this cycle
``nb_features``     320    ``x[i]`` in bits [8i+7:8i]
``nb_set``          1      weight set of the neutral's event
``nb_event``        4      event number field of the neutral
``nb_index``        6      index of the neutral in its event
==================  =====  =======================================================

Weight-memory access from the register file, served by the array in a gap cycle or when no frame runs:

==================  =====  ===========================================================
signal              width  meaning
==================  =====  ===========================================================
``wm_req``          1      level, held until ``wm_done``
``wm_write``        1      1 for a commit, 0 for a fetch
``wm_addr``         6      word address
``wm_wdata``        256    staging word
``wm_done``         1      one-cycle pulse when the access is done
``wm_rdata``        256    fetched word, valid with ``wm_done``
==================  =====  ===========================================================

Other signals: the parameters of both sets from ``puw_reg_file`` to the array and the output layer (flat buses, set 0 in the low half); the snapshot registers from ``puw_reg_file`` to the front end; one-cycle count pulses from the front end and the output to ``puw_reg_file``; ``set_busy[1:0]`` from the front end (bank halves in use and neutrals up to the hand-over) and from the array and output layer (neutrals from the hand-over until their weight word has left), ORed at the top; ``idle`` from each unit; ``gate_force`` from ``CTRL``; and ``bist_active``, which holds every functional port off its memory.

Latency budget
~~~~~~~~~~~~~~

The budget below was set before the RTL and gives each unit its share of the 68 cycles. The front end takes 15 of its 20 cycles (queue write and read 4, window 1, bank reads 3, distance 4, sorter 3). The bench measures 54 cycles from acceptance to weight at 28 lanes (``latency`` run, run bench-1). The RTL is built at 28 lanes, so the 32-lane latency is not simulated.

============================================================  ==========  =========
step                                                          cycles      total
============================================================  ==========  =========
neutral taken to neighbour set offered (front end)            at most 20  20
neighbour set taken to layer-2 result (array, 32 lanes)       at most 33  53
layer 3, requantization, output register                      at most 5   58
output skid buffer                                            1           59
============================================================  ==========  =========

At 28 lanes the array takes four more cycles. Both stay within the 68-cycle limit.

The distance logic has eight lanes, each taking slot 0 of its bank and then slot 1 in the next cycle, which keeps the latency of sixteen lanes at half the area. The sorter compares the pT of all sixteen candidates while their distances are computed, so that a candidate's rank is the count of in-cone candidates ahead of it, and it needs three stages instead of five.

Size
----

``LANES`` was set after the first synthesis, as the value from 28 to 32 whose synthesized cells plus 7,500 for the clock tree and repair buffers come nearest 50,000. Flat Yosys synthesis with ABC at 998 ps gave 55,487 cells at 28 lanes and 56,815 at 32, so we use 28. The flow's own synthesis (hierarchical, no ABC area recovery, LVT, RVT and SLVT) gives more cells. The table below is its count at 28 lanes for the frozen RTL (the synthesis of run arrays-1, which later runs keep), by ``make cell-counts``. Every unit came out above the plan's estimate. The array's 28 multipliers, its carry-save trees and the sorter's sixteen-way pT comparison are the largest items. The design is therefore about 1.6 times the 50,000 cells of the statement of work. It still lies under the ceiling of 100,000, with about 20,000 cells left for the clock tree and repair.

=====================================================  ============  ===========
part                                                   plan          synthesis
=====================================================  ============  ===========
binner, occupancy counters                             5,000         7,115
neutral intake                                         (none)        855
gather, read registers                                 2,000         3,106
distance (eight lanes)                                 7,000         8,936
sorter                                                 6,000         11,477
frame sequencer, weight-memory port                    (none)        472
feature ring, MAC array, reduction, accumulators       17,000        30,176
output layer, output stream                            4,000         4,617
register port, register file, BIST                     5,000         10,755
SRAM wrappers with their BIST multiplexers             (none)        2,185
synchronizers, reset synchronizers, clock gates        (none)        31
top level and frontend wiring                          (none)        32
total                                                  46,000        79,757
=====================================================  ============  ===========

The SRAM wrappers include the queue's. The top level holds twenty cells (sixteen BUFx2, two OR2, one AND2 and one tie cell). The count leaves out the ten macros and the tap cells. An earlier version of this table, from the synthesis before the array fix, gave 8,294 cells to the synchronizers, clock gates and top level. That figure was the remainder of its total after the other rows, not a count, and the neutral intake and the frame sequencer had no row of their own.

Floorplan
---------

The outline is a 3:2 rectangle, wide east-west. Until RTL freeze the floorplan script sized the core so that synthesized cell area plus macro area fill 52% of it. The RTL was frozen at commit 903b7a8. Its synthesis gives 13,728 um2 of cells and macros (the macros are 4,037 um2: eight banks of 281 um2, a queue of 234 um2 and a weight memory of 1,556 um2), so the outline is now fixed:

=========================  ===========================
item                       value
=========================  ===========================
core                       198.882 x 132.570 um
die                        205.362 x 136.890 um
die area                   28,112 um2
starting utilization       52.0%
=========================  ===========================

The die margin is eight rows at the top and bottom and 3.24 um at the sides. Sign-off holds the die area to 28,112 um2 from here on.

Data flows from west to east. The eight banks sit in the west half, four along the north edge and four along the south edge, mirrored so that their pins face east into the band between the rows. The gather, distance and sorter logic are placed in that band, where the eight read buses converge. The queue macro sits at the west edge beside the ``nu_*`` pins. The MAC array fills the middle, east of the sorter. The weight memory sits near the east edge, centred north-south, in R0 with its pins facing west into the array. The requantizers, the output layer and the ``wt_*`` skid buffer are east and north of it beside the ``wt_*`` pins. The register port, register file and BIST sit along the south edge beside their pins.

The 15 x 15 um keep-out for the die's process monitor and thermal sensor has its lower-left corner at 52% of the die width and 70% of its height. It has a hard placement blockage, cut rows and routing blockages on M1 to M4. It lies just east of the north bank row, at the north-west corner of the array, so the array's north lanes and the routes from the north banks pass around it.

Signals use M2 to M7. M8 and M9 carry only the bump feed.

Clocks and test
---------------

``clk`` enters at the middle of the west edge. The tree builder builds the whole tree on our settings (buffer list, clock wire on M5, sink clustering). Each clock gate is placed at the centre of its sinks before the tree is built. The macros' clock pins are taken off before the tree and joined to the nearest leaf net of the register tree afterwards, so the macros are clocked with the flip-flops around them rather than early, which would cost hold buffers on every macro input. After routing, the ECO stage cuts in two any leaf net whose clock-pin slew at the slow corner is over 60 ps, at the widest gap between its pins, and drives the far part from a copy of the leaf buffer with an incremental route: with M7 in the core given to supply straps, one leaf of the MAC array that reached round the weight memory had 65.6 ps at TT against the 60 ps limit (run clean-4). The design target is 50 ps of skew in the core domain, macro clock pins included, against the limit of 80 ps. ``reg_clk`` has its own small tree in the south.

The constraints are written per mode. In ``func`` and ``mbist`` the core clock runs at 0.998 ns with 30 ps of setup and 8 ps of hold uncertainty and 5% derates early and late, and 10% on the SRAMs, whose views are typical only. In ``scan_shift`` both clocks run at 10 ns with ``test_mode`` held at 1, and ``scan_en`` is free: it is referenced to both clocks with the 4 ns scan budget, its setup and hold are timed at each clock's flip-flops from that clock's reference, and its paths from one reference to the other clock's flip-flops are bounded by one shift period. In ``mbist`` the functional memory inputs are deselected by case analysis on the BIST select register. The register port's crossings are bounded by one core period with ``set_max_delay -ignore_clock_latency`` and have no hold check, because every signal between the domains passes a two-stage synchronizer or is held stable while a synchronized level qualifies it.

Scan uses 16 chains: 15 in the core domain of about 520 flip-flops each and one of 81 in the register domain, so no chain changes clock. Flip-flops are swapped to ``SDFHx1`` by our own script after the floorplan and stitched by placement after global placement. Synchronizer stages and reset synchronizers stay off the chains.

Power and IR drop
-----------------

The limit is 3% static drop per rail at 1.25 times power-virus power. Static drop is linear in current, so sign-off runs the virus at its own power against 2.4%. The macros add 4 mW for each bank and the queue and 8 mW for the weight memory. The virus runs every lane at full toggle, both streams at full rate and every clock gate forced open (bench run ``virus``), and it must draw at least 1.2 times the sustained workload's standard-cell power on the same netlist.

The bumps form one 50 um array shared by both rails, VDD and VSS alternating like a checkerboard. Each rail's bumps then lie on a 70.7 um diagonal lattice, and no point of the die is more than 50 um from a bump of each rail. The integrator has not fixed the array's offset to the block, and the twelve copies see different offsets, so the grid is signed off at the worst offset of a sweep over one period of the array in x and y, with either rail on the first bump (``make ir-sweep``). Each bump is given to sign-off as feed points on the M9 straps of its rail under a 16 um square landing.

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps and M8 and M9 straps for the bump feed. The M5 straps cross every macro to reach its M4 supply stripes. The grid was sized from an IR run on the first placed floorplan (run record ``ir-study``) and changed for the worst bump offset of the routed block (run records ``ir-offset-1``, ``ir-grid-1`` and ``grid-2``). Most of the drop then lies in M8 and M9, which are at their widest (2 um) and densest (1 um spacing) by the kit's rules, so M7 runs beside M9 at 80% cover in the core and M6 beside M8 at 0.544 um. Over the macros M5 is four times as dense as in the core, while M6 and M7 keep tracks for the signals that cross the bank rows and the weight memory.
