Release 1.3: puw_engine_rev3
============================

Release 1.3 is the level ``puw_engine_rev3``: release 1.1's function with
three mends, laid out by release 1.2's flow in the same outline and pins.
A neutral just below ``PHI_ORIGIN`` now reads phi bin 0 and ``PHI_SHIFT`` 7
is refused, a register request that a register reset withdraws while the
core reset is asserted is no longer executed, and ``scan_en`` is timed in
scan shift. The mends are patches in ``rev3/`` on top of release 1.1's.

What ran
--------

Run rev3-1, on a 15-core machine with 48 GB and 12 threads for every flow
stage, in this repository's build folder, which was empty at the start of
the session:

- 19:36 UTC: ``make rev2`` (release 1.2, whose final database the frozen
  check of release 1.3 reads), at commit 21e7b05.
- 20:38: ``make rev3-grt`` on release 1.3's sources. The tree stage stopped
  twice on one BIST flip-flop that the tree builder had left alone on the
  array region's clone of the BIST clock gate, which the level rebuild of
  ``flow/rev2_cts.tcl`` cannot take; with the script's fix (commit a7ab0cd)
  the stage ran at 21:23.
- 22:10: ``make rev3`` once release 1.2's detailed route had ended, so that
  one detailed route ran at a time.
- 23:38: the whole run and our checks. The whole run found two load pins
  over Liberty's slew limit and, with release 1.3's first scan-shift
  constraints, two false paths that sign-off matched to no path and
  crossings through ``scan_en`` that they left unbounded. The constraints
  were mended (a ``set_max_delay`` of one shift period from ``scan_en`` to
  ``reg_clk`` in place of the false paths and the second reference; the
  layout does not read them), and the whole run was made again on the same
  database with the slew row in ``signoff/pending``:
  ``signoff run signoff/puw_engine_rev3.toml -j 10 --record`` (1,660 s).
- Our own checks (``make checks-rev3``) ran beside the first whole run, and
  the IR map check on the second run's node voltages.
- Beside them, release 1.3's views (``make views`` with its database and
  constraints, run views-4) and ``make model-compare`` on them, which
  passed. The views' scan-shift SDC is the first form of the constraints.

Stage times (seconds): synthesis 425, floorplan 216, placement 582,
legalization 417, tree 1,636 (the third start), global route 857, detailed
route 4,224, ECO 458, leakage recovery 250, finish 660 (2 h 42 min). The
detailed route ran beside sign-off probes and took 4,224 s against release
1.2's 1,849 s in run clean-8; release 1.2's own route in this session, beside
release 1.3's tree, took 4,528 s.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN puw_engine_rev3 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 2 pins over; worst u_bank_7/_288_/A2 0.3483 ns (at most 0.32), u_bank_6/_288_/A2 0.3479 ns (at most 0.32)

The same two pins are over at TT (333 ps) and FF (326 ps) and in every
mode. They are loads of one net, net11370, which runs from one BUFx5
driver to five bank wrappers across the bank rows. The flow's ECO stage had
already moved the driver to SLVT (its log: 2 pins over Liberty's 320 ps
after the flavour swaps), and the slew at the driver is 99 ps, so the wire
sets it. The mend, a repeater near the far banks with an incremental route
on the routed database, has not yet routed clean (section The repeater on
net11370), so release 1.3 is not signed off and no release run was made.

=============================  =========================  =========================
figure                         release 1.2 (clean-8)      release 1.3 (rev3-1)
=============================  =========================  =========================
setup, SS                      +12.4 ps                   +14.1 ps
hold, FF                       +5.8 ps                    +4.2 ps
clock slew, TT                 42.3 ps                    44.3 ps
sign-off skew                  29.0 ps                    54.7 ps
skew, own check, SS/TT/FF      47.8 / 40.7 / 42.9 ps      72.8 / 65.2 / 65.0 ps
port skew                      11.5 ps                    36.8 ps
mean clock arrival, SS         391 ps                     383 ps
IR drop VDD, VSS               2.31%, 1.22%               2.30%, 1.28% (our map)
power, TT (sign-off)           118.95 mW                  118.73 mW
clock power (sign-off)         6.68 mW                    6.58 mW
cell area                      10,274.5 um2               10,282.7 um2
placed cells                   78,516                     78,676
SLVT share                     3.08%                      2.62%
virus to workload              1.745                      1.729
scan                           16 chains, longest 529     16 chains, longest 529
frozen                         against release 1.1: pass  against release 1.2: pass
=============================  =========================  =========================

Release 1.3's virus is not release 1.2's: ``PHI_SHIFT`` 7 is refused, so it
runs on 64-LSB bins with a cut of 1024, and its power and ratio are not a
like-for-like comparison. The skew is inside the 80 ps limit but over the
plan's 50 ps, which release 1.2 met with the same tree script; the cause in
release 1.3's tree has not been looked into (``signoff/pending``).

The tree stage
--------------

The tree builder left one BIST flip-flop alone on the array region's clone
of the BIST clock gate, with no buffer, and the level rebuild of the tree
script, which takes only leaf buffers, stopped on it
(``levels: sink u_bist/fail_mask[9] hangs on clknet_gate_2431_array above
the leaves``). The first fix moved such a sink to a leaf of its subtree,
which this clone did not have, and the stage stopped again in the same
place. The second gives a subtree net that holds sinks and no buffer a leaf
buffer of its own (``TREE: leaf nets: 1 leaf buffers added on gate clones
without one``). Release 1.2's netlist has no such sink, since its level
rebuild would have stopped on it, so the change does not act on release
1.2's tree. Release 1.2's database in this session's build was made before
the change, and its stamp now asks for its tree again.

Probes before the layout
------------------------

- Run rev3-bench-1 (``make bench-rev3``, sign-off's lock, design, bench,
  coverage and mutant checks on release 1.3's sources): all passed, lines
  and branches 100%, mutants 28 of 30 and 19 of 20 in control logic.
- Runs rev3-probe-1 and rev3-probe-2: release 1.3's bench built with
  Verilator on release 1.2's RTL (32 faults in ``access_reset``, ``edges``
  fails) and on release 1.3's RTL with the wait after a core reset cut to
  one cycle (16 faults).
- Run sdc-probe-1: sign-off's timing and crossings checks with release 1.3's
  first constraints on release 1.2's final database. 1,489 crossings from
  ``rst_n`` in scan shift were unlisted, and ``scan_en``'s paths to the
  ``reg_clk`` chain missed by 4.52 ns at SS under the 998 ps crossing bound.
  Run sdc-probe-2, with the ``rst_n`` entry and a second reference for
  ``scan_en``, passed crossings and slack; the whole run of rev3-1 then
  failed that form on exceptions and constrained, which led to the
  shift-period bound.
- Run ci-10: ``make test`` on a clean clone of commit cd5488b with an
  empty HOME passed in 1,573 s. Run ci-11, the same on commit 9de2664,
  which adds the repeater stage outside ``make rev3``, passed in 1,634 s.

scan_en
-------

With release 1.3's constraints an OpenSTA session on its final database and
extraction (run scan-en-1) gives ``scan_en`` 2,705 ps of setup at SS to the
core-domain flip-flops, 3,196 ps to the ``reg_clk`` flip-flops under the
shift-period bound, and 10.5 ps of hold at FF (20.0 ps at SS). Sign-off's
slack, exceptions and constrained checks pass with them.

The repeater on net11370
------------------------

After run rev3-1 we wrote a stage for the routed database
(``flow/eco_repeaters.tcl``). It finds the signal nets with a load pin over
300 ps, ranks each net's loads by distance from the driver, and moves the
loads beyond the widest step in that distance to a new buffer at their
middle, with an incremental global and detailed route of the two nets. On
net11370 it moves the four loads of banks 4 to 7, 99 um from the driver, to
``repeater_0`` (BUFx5, SLVT) at (66.2, 12.8) um. The stage writes the
database first and then reads its own extraction, which after the second
run gave:

.. code-block:: text

   REPEAT after: net11370 at 116.1 ps, repeater_net_0 at 32.9 ps
   REPEAT after: 0 nets with a load pin over 300.0 ps, 0 over 320 ps
   REPEAT after, slow: setup 14.1 ps, hold 17.0 ps
   REPEAT after, fast: setup 251.1 ps, hold 4.2 ps

The slew is mended, but the detailed router never finished clean, so the
stage stops on any violation it leaves and ``make rev3`` does not run it.

==============  ================================================  ==========
run             route of the two nets                              violations
==============  ================================================  ==========
rev3-repeat-1   as globally routed, M2 to M7                       stopped
rev3-repeat-2   the same, run again after the stop                 200
rev3-repeat-3   M2 to M6                                           53
rev3-repeat-4   M2 to M6, guides widened by three GCells           55
rev3-repeat-5   M2 to M6, the old net's guides as its corridor     27
rev3-repeat-6   as rev3-repeat-5, repeater above the bank macros   28
==============  ================================================  ==========

- Every run stopped once in its first iteration with DRT-1231 on the scan
  enable pin of ``u_frontend/g_lane[4].u_lane/phi_shifted[6]``, a flip-flop
  that no edit touched. The stage then takes the wires off that pin's net
  and routes again in the same session, which ran through each time.
- In run rev3-repeat-2 the incremental route gave net11370's 100 um run one
  GCell column on M7, which is four-fifths supply straps in the core, and
  181 of the 200 violations lay along it. That run's stage did not yet count
  violations, so the finish ran on it; nothing was signed off from it.
- On M2 to M6 the new run shorted with other nets and a clock trunk along
  its column, and widened guides did not move it.
- With the old net's corridor, the run itself routed clean. The 27
  violations left are shorts of ``repeater_net_0`` on M4 to M6 with the
  supply rails and with the obstructions of the macros of banks 5 and 6 at
  y = 13.34 um, the edge of the bank row, and eight on net11370 near the
  loads of banks 0 and 4. The shorts with the rails and macros were at the
  same places in every run that got that far, so they come from reaching
  those pins on this database, which the router did not resolve in 64
  iterations.
- Run rev3-repeat-6 moved the repeater out of the channel between the
  macros of banks 5 and 6 to 2 um above the bank macros, (66.2, 37.7) um,
  on a copy of the build. It left the same 27 shorts and one more beside
  the repeater, so where the repeater stands is not the cause. The shorts
  are M4 pieces of the repeater's net at y = 13.34 um inside the spans of
  the bank 5 and bank 6 macros, which the router laid in every run whatever
  its guides. That change was not kept; the committed stage is run
  rev3-repeat-5's.

After run rev3-repeat-5 the router's database was restored from the
leakage recovery's and the finish was made again, so the build's final
database is run rev3-1's again.

Skew
----

Run skew-probe-1 read the routed arrivals of release 1.3 and release 1.2
at SS with OpenSTA on copies of their finished databases and extractions
(release 1.3's copy read 72.8 ps, as in run rev3-1), leaf by leaf and
subtree by subtree. The miss is a broad offset between regions plus one
badly fed leaf, not a few stray sinks: 1,081 sinks lie more than 25 ps
below the mean, against 415 in release 1.2.

==========  ======================  =============
region      offset at the tree      offset routed
==========  ======================  =============
east        -4.9 ps                 +11.0 ps
south       -5.0 ps                 +4.1 ps
west        +1.9 ps                 -1.9 ps
==========  ======================  =============

The tree script padded the trunk to the east region with a BUFx12f placed
61 um east of its trunk buffer, across the weight memory. The wire into it
was estimated at 13.2 ps and routed at 24.7 ps, since the trunk net routed
to 235 um, 149 um of it on M4 (release 1.2's trunk: 181 um, 63 um on M6).
The latest leaf, ``clkbuf_leaf_5_clknet_gate_63831_array`` in the
requantizer's gated branch, hangs on a level buffer whose net runs 221 um
round the weight memory, 45.9 ps of wire into that leaf (18.6 ps
estimated); without it the figure would be 66.6 ps. The earliest sinks are
the gather's leaves in the west, 6 to 10 ps below the mean. The power stage
changed no clock buffer.

A flavour change of 37 named clock buffers (14 to SLVT, 23 to RVT), chosen
from measured one-at-a-time shifts, gave 44.8 / 47.2 / 54.4 ps at SS / TT /
FF on a scratch copy, with setup at SS from +14.1 to +8.5 ps and hold at FF
from +4.2 to +4.7 ps. It misses 50 ps at FF, names cells of this one build,
and is not a flow stage, so it was not put into the flow or run through
sign-off. Moving the late leaf to a nearer level buffer would need an
incremental route of two nets and was not tried.

What was not run, and what is missed
------------------------------------

- A clean route of the slew mend (section The repeater on net11370), and
  therefore release 1.3's sign-off and release run.
- The plan's 50 ps skew at release 1.3 (section Skew).
- Hold from ``scan_en`` to the ``reg_clk`` flip-flops is not timed in scan
  shift, since the crossing between the two clocks has no hold check. A
  probe that also referenced ``scan_en`` to ``reg_clk`` gave 186 ps of hold
  there at FF on release 1.2's database (run sdc-probe-1's database, by
  OpenSTA).
- Releases 1.0 and 1.1 were not built or signed off in this session, and
  ``make signoff`` of all four levels has not run.
- Release 1.3's views were compared with the block but not read into a die.
