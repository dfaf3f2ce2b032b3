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

Run rev3-2, in a later session on the same machine and build folder: three
more runs of the repeater stage (rev3-repeat-7 to -9, section The repeater
on net11370), the last of them as part of ``make rev3`` of commit facb8fd
(4,263 s for the stage, then the finish, 582 s), on the stages of run
rev3-1, whose inputs had not changed. Then the whole run (``signoff run
signoff/puw_engine_rev3.toml -j 10 --record``) with our checks and release
1.3's views beside it (run views-5, ``make views`` and ``make
model-compare``, which passed; the integration notes' port tables come from
them), and a CI replica of commit facb8fd (run ci-12, 1,561 s). A CI
replica of commit a206967, which adds only documents and records, passed in
1,419 s (run ci-13).

Run rev3-3, in a later session on the same machine and build folder, with
no flow stage run again: release 1.3's scan-shift constraints reference
``scan_en`` to ``reg_clk`` as well (section scan_en). ``make survey-scan-en``
on the released database with the constraints as released (run scan-en-3)
and with the new ones (run scan-en-4), ``make rev3-sources``, then the whole
run with ``--record`` (run rev3-3), release 1.3's views again beside it (run
views-6, ``make views`` and ``make model-compare``), the release run on the
same build, and a CI replica of commit 0c83fb9 (run ci-14, ``make test`` on
a clean clone with an empty HOME, 1,435 s).

Stage times of run rev3-1 (seconds): synthesis 425, floorplan 216, placement 582,
legalization 417, tree 1,636 (the third start), global route 857, detailed
route 4,224, ECO 458, leakage recovery 250, finish 660 (2 h 42 min). The
detailed route ran beside sign-off probes and took 4,224 s against release
1.2's 1,849 s in run clean-8; release 1.2's own route in this session, beside
release 1.3's tree, took 4,528 s.

Verdict
-------

Run rev3-1, before the repeater stage:

.. code-block:: text

   SIGNOFF OPEN puw_engine_rev3 (not signed off): 28 passed; open: electrical; not applicable: antenna, rebuilt, levels, faults, record
   OPEN  electrical   10 of 19 items passed
         fail slew/func/SS: 2 pins over; worst u_bank_7/_288_/A2 0.3483 ns (at most 0.32), u_bank_6/_288_/A2 0.3479 ns (at most 0.32)

The same two pins were over at TT (333 ps) and FF (326 ps) and in every
mode. They are loads of one net, net11370, which runs from one BUFx5
driver to five bank wrappers across the bank rows. The flow's ECO stage had
already moved the driver to SLVT (its log: 2 pins over Liberty's 320 ps
after the flavour swaps), and the slew at the driver is 99 ps, so the wire
sets it (section The repeater on net11370).

Run rev3-2, on the database of ``make rev3`` with the repeater stage
(``signoff run signoff/puw_engine_rev3.toml -j 10 --record``, 1,627 s):

.. code-block:: text

   SIGNOFF FAIL puw_engine_rev3 (not signed off): 28 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults, record
   FAIL  electrical   19 of 20 items passed, 490 s
         fail pending/slew/*: nothing fails under the pending row puw_engine_rev3:electrical:slew/*: remove the row

Every slew item passed; the one failure is the pending row of the slew,
which had nothing left to judge. The row was taken out of
``signoff/pending`` and the release run was made on the same build:

.. code-block:: text

   signoff run signoff/puw_engine_rev3.toml --release -j 10 (1,747 s)
   PASS  electrical   19 of 19 items passed
   PASS  frozen       4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS puw_engine_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.3 is made. It replaces release 1.2 in the same outline and pins,
with the clock arrival that the integration notes give.

Run rev3-3, on the same database with the scan-shift constraints that
reference ``scan_en`` to ``reg_clk`` as well (commit dacaca2; section
scan_en), ``signoff run signoff/puw_engine_rev3.toml -j 10 --record``
(1,602 s):

.. code-block:: text

   PASS  slack        54 of 54 items passed, 481 s
   PASS  exceptions   3 of 3 items passed, 1219 s
   PASS  constrained  26 of 26 items passed, 1220 s
   SIGNOFF PASS puw_engine_rev3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Every figure of run rev3-2 came out the same but the exceptions: 16 in
place of 13 and 35,582 excepted endpoints in place of 3,717, since each of
the 8,027 scan enables is now excepted for the other clock's reference of
``scan_en``. The release run on the same build:

.. code-block:: text

   signoff run signoff/puw_engine_rev3.toml --release -j 10 (1,485 s)
   PASS  frozen       4 of 4 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS puw_engine_rev3: 30 passed; not applicable: antenna, rebuilt, levels, faults

=============================  =========================  =========================  =========================
figure                         release 1.2 (clean-8)      release 1.3 (rev3-1)       release 1.3 (rev3-2)
=============================  =========================  =========================  =========================
setup, SS                      +12.4 ps                   +14.1 ps                   +14.1 ps
hold, FF                       +5.8 ps                    +4.2 ps                    +4.4 ps
worst load slew, SS            under 320 ps               348.3 ps                   under 320 ps (302.4 ps)
clock slew, TT                 42.3 ps                    44.3 ps                    41.7 ps
sign-off skew                  29.0 ps                    54.7 ps                    55.4 ps
skew, own check, SS/TT/FF      47.8 / 40.7 / 42.9 ps      72.8 / 65.2 / 65.0 ps      73.6 / 65.7 / 65.0 ps
port skew                      11.5 ps                    36.8 ps                    36.9 ps
mean clock arrival, SS         391 ps                     383 ps                     382 ps
IR drop VDD, VSS               2.31%, 1.22%               2.30%, 1.28% (our map)     2.30%, 1.28% (our map)
power, TT (sign-off)           118.95 mW                  118.73 mW                  118.72 mW
clock power (sign-off)         6.68 mW                    6.58 mW                    6.58 mW
cell area                      10,274.5 um2               10,282.7 um2               10,282.8 um2
placed cells                   78,516                     78,676                     78,677
wire length                    not read here              466,700 um                 466,654 um
SLVT share                     3.08%                      2.62%                      2.62%
virus to workload              1.745                      1.729                      1.729
scan                           16 chains, longest 529     16 chains, longest 529     16 chains, longest 529
frozen                         against release 1.1: pass  against release 1.2: pass  against release 1.2: pass
=============================  =========================  =========================  =========================

The worst load slew of run rev3-2 is the stage's own figure (its extraction
after the route); sign-off's electrical check passed every slew item.
Release 1.3's virus is not release 1.2's: ``PHI_SHIFT`` 7 is refused, so it
runs on 64-LSB bins with a cut of 1024, and its power and ratio are not a
like-for-like comparison. The skew is inside the 80 ps limit but over the
plan's 50 ps, which release 1.2 met with the same tree script (section
Skew).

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

In scan shift ``scan_en`` is free and referenced to both clocks with the
4 ns scan budget. Each clock's flip-flops are timed for setup and hold from
that clock's reference; from one reference to the other clock's scan
enables the paths are crossings, bounded by one shift period with no hold
check, since the other reference checks hold there. The released
constraints of release 1.3 referenced ``scan_en`` to ``clk`` only, and the
common constraints' hold cut between the clocks then left the ``reg_clk``
flip-flops without a hold check from it. ``make survey-scan-en`` (OpenSTA
on the final database and extraction of run rev3-2, at SS and FF) shows
both:

.. code-block:: text

   run scan-en-3, constraints as released (rev3/constraints.patch of commit 79e99c4), one corner a run
   SURVEY scan_en SS hold to clk: 7924 of 7924 flip-flops timed, worst slack 18.9 ps at u_frontend/u_intake/word_eta[0]$_DFFE_PP_/SE
   SURVEY scan_en SS setup to reg_clk: 81 of 81 flip-flops timed, worst slack 3196.3 ps at u_reg_port/reg_rdata[7]$_DFFE_PP_/SE
   SURVEY scan_en SS hold to reg_clk: none of 81 flip-flops timed
   FAIL survey: scan_en at SS: 81 reg_clk flip-flops have no hold check from scan_en
   SURVEY scan_en FF hold to reg_clk: none of 81 flip-flops timed
   FAIL survey: scan_en at FF: 81 reg_clk flip-flops have no hold check from scan_en

   run scan-en-4, constraints of commit dacaca2
   SURVEY scan_en SS setup to clk: 7924 of 7924 flip-flops timed, worst slack 2681.8 ps at u_network/output_layer/product[0][10]$_DFF_P_/SE
   SURVEY scan_en SS hold to clk: 7924 of 7924 flip-flops timed, worst slack 18.9 ps at u_frontend/u_intake/word_eta[0]$_DFFE_PP_/SE
   SURVEY scan_en SS setup to reg_clk: 81 of 81 flip-flops timed, worst slack 3196.3 ps at u_reg_port/reg_rdata[7]$_DFFE_PP_/SE
   SURVEY scan_en SS hold to reg_clk: 81 of 81 flip-flops timed, worst slack 1367.2 ps at u_reg_port/port_wdata[1]$_DFFE_PP_/SE
   SURVEY scan_en FF setup to clk: 7924 of 7924 flip-flops timed, worst slack 4196.7 ps at u_network/output_layer/product[0][10]$_DFF_P_/SE
   SURVEY scan_en FF hold to clk: 7924 of 7924 flip-flops timed, worst slack 10.3 ps at u_frontend/u_intake/word_eta[0]$_DFFE_PP_/SE
   SURVEY scan_en FF setup to reg_clk: 81 of 81 flip-flops timed, worst slack 4453.9 ps at u_reg_port/reg_rdata[7]$_DFFE_PP_/SE
   SURVEY scan_en FF hold to reg_clk: 81 of 81 flip-flops timed, worst slack 830.1 ps at u_reg_port/port_wdata[1]$_DFFE_PP_/SE

The worst setup at the ``clk`` flip-flops is now from the ``reg_clk``
reference under the shift-period bound (2,681.8 ps at SS; 2,704.0 ps from
the ``clk`` reference, as in run scan-en-2). Hold at the ``reg_clk``
flip-flops is large because ``scan_en`` reaches them at the end of its
buffer tree, about 850 ps after the port at FF.

Two other forms of the cross-pairing exceptions were tried on sign-off's
timing checks before the one committed: through the port's net, OpenROAD's
timer stopped with a segmentation fault in sign-off's slack run; through
the net's load pin, the first whole run of rev3-3 (stopped once it had
reported) passed slack and constrained but its exceptions check found the
four exceptions matching no path. Ending them at the scan enable pins,
which only ``scan_en`` drives, passed slack, constrained and exceptions
(sign-off's ``--only`` run on a scratch copy of the constraints), and that
is the form in the tree.

Earlier figures: with the first form (``scan_en`` on ``clk`` only) an
OpenSTA session gave 2,705 ps of setup at SS and 10.5 ps of hold at FF on
run rev3-1's database (run scan-en-1), and 2,704 ps and 10.3 ps on run
rev3-2's (run scan-en-2).

The repeater on net11370
------------------------

After run rev3-1 we wrote a stage for the routed database
(``flow/eco_repeaters.tcl``). It finds the signal nets with a load pin over
300 ps, ranks each net's loads by distance from the driver, and moves the
loads beyond the widest step in that distance to a new buffer. On net11370
those are the four loads of banks 4 to 7, 99 um from the driver, in three
channels between the bank macros, which the old route reached below and
above the macros. Its first six forms put the buffer at the loads' middle
and routed the two nets incrementally, and the router never ended clean:

==============  ================================================  ==========
run             route of the two nets                              violations
==============  ================================================  ==========
rev3-repeat-1   as globally routed, M2 to M7                       stopped
rev3-repeat-2   the same, run again after the stop                 200
rev3-repeat-3   M2 to M6                                           53
rev3-repeat-4   M2 to M6, guides widened by three GCells           55
rev3-repeat-5   M2 to M6, the old net's guides as its corridor     27
rev3-repeat-6   as rev3-repeat-5, repeater above the bank macros   28
rev3-repeat-7   cut at the route's branch, own parts as guides     8
rev3-repeat-8   as -7, guides one GCell wider, two rip-up rounds   17, 17
rev3-repeat-9   as -8, the whole design routed again               0
==============  ================================================  ==========

- Every incremental run stopped once in its first iteration with DRT-1231
  on the scan enable pin of ``u_frontend/g_lane[4].u_lane/phi_shifted[6]``,
  a flip-flop that no edit touched. The stage then takes the wires off that
  pin's net and routes again in the same session, which ran through each
  time.
- In run rev3-repeat-2 the incremental route gave net11370's 100 um run one
  GCell column on M7, which is four-fifths supply straps in the core, and
  181 of the 200 violations lay along it. On M2 to M6 the new run shorted
  with other nets and a clock trunk along its column, and widened guides
  did not move it.
- With a buffer at the loads' middle the repeater's net had to join three
  channels, and in runs rev3-repeat-3 to -6 the router laid M4 pieces of it
  at y = 13.34 um across the spans of the bank 5 and bank 6 macros, shorting
  with their obstructions and the rails, whatever its guides.
- From run rev3-repeat-7 on, the stage reads the net's routed tree from its
  wire and puts the buffer where the branch to the far loads leaves the rest
  of the net: (42.165, 13.596) um, in the channel beside bank 4's load,
  115 um of wire from the driver (legalised at (42.9, 13.4) um). Each net
  gets the GCells of its own part of the old route as guides. The shorts
  across the macros were gone, but 8 violations were left with neighbours
  at the loads of banks 0, 4 and 6 and on net11370's M5 run. With the
  guides one GCell wider, 17 were left, and taking the wires off the 179
  nets within a GCell of them and routing again gave the same 17 (run
  rev3-repeat-8, stopped before its third round).
- Run rev3-repeat-9, the committed form (commit facb8fd), takes the wires
  off every signal and clock net and routes the whole design again from its
  guides, as the router's stage does: 24,272 violations after the first
  iteration, 0 after the seventh, in 4,263 s for the stage (61 min of
  detailed route on 12 threads, 18.4 GB at peak). ``make rev3`` now runs it.

The stage's own extraction after that route:

.. code-block:: text

   REPEAT after: net11370 at 87.3 ps, repeater_net_0 at 107.6 ps
   REPEAT after: u_network/mac_array/net11932, worst load pin at 302.4 ps
   REPEAT after: 1 nets with a load pin over 300.0 ps, 0 over 320 ps
   REPEAT after, slow: setup 14.1 ps, hold 16.3 ps
   REPEAT after, fast: setup 250.8 ps, hold 4.4 ps

The new route put one other net, ``u_network/mac_array/net11932``, at
302.4 ps, under Liberty's 320 ps but over the stage's 300 ps aim; the stage
acts only on the nets that it found before its route, and this one was not
one of them.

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

- ``make rev3`` from an empty build folder in one run: the repeater stage
  ran on run rev3-1's stages, whose inputs had not changed.
- The repeater stage routes the whole design again, since an incremental
  route of the two nets never ended clean in eight forms; the cause of the
  shorts that it left with neighbours at the loads was not found. The new
  route moved every net's wires, and the timing and slew figures above are
  of that route.
- The plan's 50 ps skew at release 1.3 (section Skew); the skew probe ran
  on run rev3-1's build, before the whole route again, which moved the
  figure from 72.8 to 73.6 ps at SS.
- Releases 1.0 and 1.1 were not built or signed off in these sessions,
  and ``make signoff`` of all four levels has not run.
- Release 1.3's views were compared with the block but not read into a die.
