The leaf split from a clean checkout (run clean-6, SIGNOFF PASS)
================================================================

Run clean-6 is ``make signoff`` on a fresh clone of commit 4c7f9ac under
``/work``, with ``build/`` linked to an empty cache folder and twelve threads
for every flow stage, started at 04:05 on 2026-12-22. The clone was advanced
to commit f9e4304 during synthesis; that commit changes only
``flow/eco.tcl``, which no stage before the ECO reads, and the make session
had already read the stage list of commit 4c7f9ac, which is the same in
f9e4304. The run did not finish in the session: it was stopped in the ECO
stage's hold step, at the end of the session's landing window, and has no
sign-off verdict.

Trial of the leaf split (run leaves-1)
--------------------------------------

Before run clean-6, the leaf split (``flow/eco_leaves.tcl``, commit 8467cb5)
and the ECO swaps were tried on a copy of the routed database of run clean-4,
in a folder of their own:

- The one leaf over 60 ps, ``clknet_leaf_8`` of ``lane_clk[0]``, had 12 pins
  west of the weight memory (which spans x 149 to 182 um) and 4 pins east of
  it at x 184 um, 37.4 um apart. Its buffer moved to (142.7, 57.4) um, the
  copy went to (184.3, 65.5) um, and 3 of the 301 cells near the two buffers
  were shifted by detailed placement. The incremental detailed route left
  116 violations after its first pass, spread over the die, and none after
  the second; the session peaked at about 34 GB and took 35 minutes beside
  a clean run. Antenna violations: 0.
- ``signoff run --only clocks`` on that build then read the worst clock-pin
  slew at TT as 45.7 ps (on the leaf of ``bank_we[1]`` of the binner),
  sign-off skew 60.9 ps and port skew 35.6 ps: 24 of 25 items passed, and the
  one failure was the pending row ``puw_engine:clocks``, which no longer named
  a miss and was removed (commit b673ad7).
- The reroute moved other wires as well: before the swaps the ECO read setup
  -11.1 ps at SS and hold -1.8 ps at FF (clean-4: -2.8 ps and +4.1 ps). The
  swaps of commit b673ad7 ended at setup +5.9 ps and hold -1.3 ps at FF, on a
  scan path from ``lane[7].product_value[15]`` (``lane_clk[0]``) through one
  hold buffer to ``odd_group_carries[3][10]/SI`` (``clk_regs``), whose
  capture clock arrives 45.6 ps after its launch clock at FF. The launching
  flip-flop could not take a slower flavour, since its own D pin then fell
  under the setup margin, and the launching leaf in the slower flavour did
  not improve worst hold. Commit f9e4304 adds the capturing leaf in the
  faster flavour and the launching flip-flop with its input paths sped up,
  which run clean-6 is the first to run.

Flow
----

==============  ========  ==================================================
stage           time      result
==============  ========  ==================================================
synthesis       465 s     (215 s in clean-3)
floorplan       227 s     (106 s)
placement       898 s     (380 s)
legalization    371 s     (217 s)
clock tree      552 s     (278 s)
global route    961 s     (420 s)
detailed route  8,308 s   0 violations after 7 passes, 35.7 GB peak
                          (3,063 s, 34.1 GB)
leaves          4,824 s   one leaf split, 0 violations after 2 passes
eco             stopped   in the hold step
==============  ========  ==================================================

The router's passes left 24,419 / 3,148 / 2,282 / 53 / 3 / 3 / 0
violations, the same counts as run clean-3 on the same flow and thread
count. Every stage took 2.1 to 2.7 times as long as in clean-3 on this
machine (15 cores at 2.0 GHz); the CI replica of commit 4c7f9ac ran beside
the first three stages (1,696 s). The stages up to the routed database took
11,782 s (3 h 16 min), against the goal of 4.5 hours for the whole
``make signoff``; with the leaves stage the flow had passed 4 h 37 min
before the swaps, so this machine misses that goal by itself.

Leaves stage
------------

The split's lines (``flow/eco_leaves.tcl``), the same as in the trial::

    ECO leaves: clknet_leaf_8_u_network\/mac_array\/lane_clk\[0\] at 78.3 ps slow-corner clock-pin slew, to split
    ECO leaves: 1 of 429 leaf nets over 60.0 ps
    ECO leaves: clknet_leaf_8_u_network\/mac_array\/lane_clk\[0\] cut in 12 and 4 pins at a 37.4 um gap, clkbuf_leaf_8_u_network\/mac_array\/lane_clk\[0\] at (142.5, 57.3) um, clkbuf_split_0 at (184.1, 65.6) um
    ECO leaves: 3 of 301 cells near the buffers shifted

The incremental detailed route left 116 violations after its first pass and
0 after its second.

ECO stage, as far as it ran
---------------------------

``flow/eco.tcl`` of commit f9e4304::

    ECO before, slow: setup -11.1 ps (tns -37.2 ps), hold 7.9 ps (tns 0.0 ps)
    ECO before, fast: setup 271.8 ps (tns 0.0 ps), hold -1.8 ps (tns -6.0 ps)
    ECO setup: 6 cells moved to a faster flavour
    ECO after setup swaps, slow: setup 6.0 ps (tns 0.0 ps), hold 7.9 ps (tns 0.0 ps)
    ECO clock spread: 84.6 ps, earliest 315.4 ps at u_network/mac_array/lane[7].operand_value[0]$_DFF_P_/CLK, latest 400.0 ps at u_frontend/u_binner/bank_we[1]$_SDFF_PP0_/CLK
    ECO clock spread: 66.8 ps, earliest 321.4 ps at u_weights/u_macro/clk, latest 388.2 ps at u_frontend/u_binner/bank_we[1]$_SDFF_PP0_/CLK
    ECO after clock leaves, fast: setup 271.8 ps (tns 0.0 ps), hold -1.8 ps (tns -6.0 ps)
    ECO hold: 15 cells moved to a slower flavour, 2 of them back
    ECO hold: 1 cells moved to a slower flavour, 0 of them back
    ECO hold: clkbuf_leaf_7_u_network\/mac_array\/lane_clk\[0\] slower (1 cells): setup 5.9 to 5.9 ps, hold -1.3 to -1.7 ps, undone

The session then ended with signal 11 in ``sta::Path::vertex``: after the
undone move had read the extraction again, the loop read the endpoint of the
path end found before it, which the new annotation had freed. It was not
stopped by hand, as this record first said.

Every line up to the first hold move matches the trial on the database of
run clean-4 figure for figure. Each judged hold move reads the extraction
again at three corners, which took several minutes a time on this machine.

Resumed ECO stage and sign-off (commit d4fd9a2)
-----------------------------------------------

Commit d4fd9a2 takes the launching and capturing cells from the worst path
before the first move. ``make signoff`` in the same clone and build folder,
on 2026-12-22 from 14:35, reran only the stages whose inputs changed: the
ECO (1,146 s) and final (590 s) stages, then the whole sign-off, the views
and our own checks. The hold step's lines::

    ECO hold: clkbuf_leaf_7_u_network\/mac_array\/lane_clk\[0\] slower (1 cells): setup 5.9 to 5.9 ps, hold -1.3 to -1.7 ps, undone
    ECO hold: clkbuf_leaf_28_clk_regs faster (1 cells): setup 5.9 to 5.9 ps, hold -1.3 to 2.7 ps
    ECO hold: clkbuf_leaf_7_u_network\/mac_array\/lane_clk\[0\] slower (1 cells): setup 5.9 to 5.9 ps, hold 2.7 to -1.7 ps, undone
    ECO hold: u_network/mac_array/lane\[7\].product_value\[15\]$_DFF_P_ flop (3 cells): setup 5.9 to 5.9 ps, hold 2.7 to 3.1 ps
    ECO after, slow: setup 5.9 ps (tns 0.0 ps), hold 7.9 ps (tns 0.0 ps)
    ECO after, fast: setup 271.8 ps (tns 0.0 ps), hold 3.1 ps (tns 0.0 ps)
    ECO Vt: 21850 SLVT of 80629 cells (27.10%)

The whole sign-off (``signoff run signoff/puw_engine.toml -j 8 --record``)
ended::

    SIGNOFF PASS puw_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  ==============================  =================
figure                      clean-6 (d4fd9a2)               clean-4 (ec5256b)
==========================  ==============================  =================
setup slack (sign-off)      +5.9 ps                         +4.2 ps
hold slack (sign-off)       +3.1 ps                         +4.1 ps
clock slew at TT            45.7 ps                         65.6 ps (fail)
sign-off clock skew         60.9 ps                         62.1 ps
port skew                   35.6 ps
routed skew, own script     73.4/63.8/59.4 ps SS/TT/FF      73.7/63.8/59.4 ps
IR drop VDD / VSS           2.30% / 1.19%                   2.30% / 1.19%
power                       119.2 mW                        119.2 mW
SLVT share                  27.10%
virus / workload power      28.63 / 16.19 mW, ratio 1.77
==========================  ==============================  =================

Our own checks (``build/checks.log``) passed: skew within 80 ps at every
corner (over the plan's 50 ps target, which stays pending), SLVT share,
power ratio, scan shift of all 16 chains, the four-state run and the IR
maps (``runs/clean-6-ir-vdd.png``, ``runs/clean-6-ir-vss.png``). ``make
views`` ended with status 0. The layout picture is
``runs/clean-6-layout.png``.

Stage times of the build, twelve threads: synthesis 465 s, floorplan 227,
placement 898, legalization 371, clock tree 552, global route 961,
detailed route 8,308, leaves 4,824, ECO 1,146, final 590; sign-off about
1,300 s with eight jobs. The whole flow is over the 4.5-hour goal on this
machine.

Not run
-------

A CI replica of commit d4fd9a2 and of the record commits (they change only
``flow/eco.tcl``, which CI does not run, and the records). A single
uninterrupted ``make signoff`` of d4fd9a2: the stages before the ECO were
built from commit f9e4304, whose stage inputs are the same.
