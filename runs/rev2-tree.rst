Designed clock tree of release 1.2, at the tree stage
======================================================

Release 1.2 (``puw_engine_rev2``) starts from the patched RTL's synthesis
with release 1.0's settings, in ``build/rev2``, and its stages through
legalization ran beside release 1.0's in run rebuild-1 (``make
rev2-place``, 12 threads, niced; synthesis 168 s, floorplan 108 s,
placement 365 s, legalization 201 s). The tree stage is
``flow/rev2_cts.tcl``, judged each time by our skew script at SS, TT and FF
with placement parasitics, by the survey (``make survey`` with
``SURVEY_WIRES=estimate``) and by setup at SS after the stage's repair.
Release 1.0's tree stage of run rebuild-1 is the reference at the same
point: 63.3, 52.2 and 49.2 ps at SS, TT and FF, 2,535 hold buffers.

How the tree is built
---------------------

The regions come from the macro boxes: the bank band and frontend west of
the banks' east edge (x < 93.6 um), the register file and BIST strip south
of the south banks' top and west of the weight memory, the strip east of
the weight memory, and the whole MAC array between them. Each of the ten
clock gates is cloned for every region that holds its sinks (26 gate
subtrees), each region's ungated sinks get a balance buffer in place of a
clone, and the tree builder builds every subtree (``-clk_nets``, clusters of
20 sinks and 25 um). Leaves with sinks over 20 um away, or across a macro or
the keep-out, give those sinks to a nearer leaf of the same subtree, and
sinks that no leaf reaches get a leaf buffer of their own. Each macro's
clock pin or pin pair gets a buffer beside it, fed through a small buffer at
a level of its region's ungated subtree. Every subtree is padded to the
deepest subtree's level count, then padded and sized to the deepest delay.
The trunk runs from a buffer beside the ``clk`` pin to one at the middle of
the four region drivers, and each region is padded until its mean arrival
at SS, macro pins included, reaches the latest region's.

Attempts
--------

Figures after the tree stage, with placement parasitics:

===========  ==============================================  =====  =====  =====  ====================  ============
run          change from the attempt before                  SS ps  TT ps  FF ps  region means at SS    hold buffers
===========  ==============================================  =====  =====  =====  ====================  ============
rev2-cts-1   first form                                      100.6  72.8   57.3   409.8 to 417.5 ps     1,206
rev2-cts-2   pads only for 26 ps or more, macro buffer at    76.0   65.0   65.8   378.4 to 381.6 ps     2,092
             the feed, trunk tolerance 6 ps
rev2-cts-3   stray sinks off tree nets, two-buffer macro     80.4   50.0   40.3   380.3 to 385.5 ps     1,377
             branch
rev2-cts-4   own leaf buffers for unreached sinks, macro     75.3   47.2   39.6   380.5 to 382.2 ps     1,379
             buffers sized again after the trunk
rev2-try-5   macro pins aimed 5 ps early, feed moved a       not measured: the feed levels rocked
             level when 15 ps off                            between +43 and -68 ps
rev2-try-6   feed moved up until early, then buffers ahead   57.4   45.1   38.5   380.5 to 382.2 ps     1,343
             of the macro buffer, then sized
rev2-cts-7   each macro buffer kept at its best size; the    57.4   45.1   38.5   380.5 to 382.2 ps     1,140
             flow's own tree stage, 12 threads (747 s)
===========  ==============================================  =====  =====  =====  ====================  ============

Runs rev2-try-5 and rev2-try-6 ran the same stage on a copy of release
1.2's placed database in a scratch folder on 4 threads. Run rev2-try-6 is
the first form below release 1.0 at the same stage at every corner (63.3,
52.2 and 49.2 ps in run rebuild-1)::

    SURVEY hold buffers 1343 (repair 1343), 97.9 um2: scan input 198 (127 in array), macro input 785 (620), functional 360 (17), unresolved 0; 50 shared between causes
    SURVEY arrival SS clk: 7947 sinks (19 macro pins), mean 382.4 ps, min 358.3, max 401.4, std 7.0, skew 57.4 ps

Its skew at SS is now set by flip-flops, ``weight_byte[21].value[7]`` in the
array (358.3 ps) and ``total_tag[7]`` in the output layer (401.4 ps), and
the macro pins lie within 10 ps of their aim but for ``u_bank_0`` (+20 ps
after a sizing step too far). Keeping each macro buffer's best size is in
the committed script, whose first run in the flow is run rev2-cts-7. Two
procedures were then merged or removed without changing the steps, and a
scratch run of that script (commit 600cce6, run rev2-try-8) gave the same
tree, macro offsets and 1,140 hold buffers. In run rev2-cts-7
the macro pins lie within 9.5 ps of their aim, and the hold buffers after the
tree are 200 on scan inputs, 580 on macro inputs and 360 functional::

    SURVEY hold buffers 1140 (repair 1140), 83.1 um2: scan input 200 (129 in array), macro input 580 (446), functional 360 (17), unresolved 0; 49 shared between causes
    SURVEY clock buffers 731 (BUFx8_ASAP7_75t_L 390, BUFx12_ASAP7_75t_L 211, BUFx4_ASAP7_75t_L 90, ...), 131.5 um2, 492 in the array box; dummy loads 156
    SURVEY arrival SS clk: 7947 sinks (19 macro pins), mean 382.4 ps, min 358.3, max 401.4, std 7.0, skew 57.4 ps

Global routing of run rev2-cts-7 (616 s) found no overflow (30.4%
usage) and ended at +5.1 ps setup and +10.0 ps hold, but its repair added
529 hold buffers, most on macro data inputs and functional paths, which
puts both over their targets at this stage::

    SURVEY hold buffers 1669 (repair 1669), 121.7 um2: scan input 238 (155 in array), macro input 773 (638), functional 658 (307), unresolved 0; 82 shared between causes

Routed, with the tree of run rev2-cts-4
---------------------------------------

Run rev2-route-1 took a copy of run rev2-cts-4's global-routed database
through the flow's detailed route, fill, the ECO swap stage and the finish,
by the ORFS targets directly (12 threads), to learn how the designed tree
routes. The detailed route ended with no violation in 1,950 s (release
1.0's took 2,859 s here), the swap stage took 235 s, and there was no leaf
split. On the routed database before the swaps, with its extraction::

    SURVEY hold buffers 1613 (repair 1613), 117.6 um2: scan input 241 (154 in array), macro input 963 (771), functional 409 (56), unresolved 0; 79 shared between causes
    SURVEY clock wire 17766.2 um routed: trunk 747.4 um (9 nets), internal 5925.9 um (254), leaf 11092.9 um (481)
    SURVEY leaf nets 481: widest span 30.8 um (clknet_leaf_0_clknet_ungated_east), farthest reach 19.9 um; span over 25 um 7, reach over 25 um 0; crossing a macro or the keep-out: 6 by pin box, 0 by routed wires
    SURVEY arrival SS clk: 7947 sinks (19 macro pins), mean 369.3 ps, min 345.3, max 405.6, std 8.1, skew 74.9 ps
    SURVEY arrival TT clk: 7947 sinks (19 macro pins), mean 278.6 ps, min 260.1, max 306.9, std 6.7, skew 57.1 ps
    SURVEY arrival FF clk: 7947 sinks (19 macro pins), mean 226.9 ps, min 211.1, max 252.9, std 6.5, skew 49.8 ps

=================================  ===========================  =====================
figure                             release 1.1 (survey-1)       rev2-route-1
=================================  ===========================  =====================
skew at SS, TT, FF                 73.6, 64.0, 59.5 ps          74.9, 57.1, 49.8 ps
hold buffers scan / macro / func.  1,871 / 521 / 555            241 / 963 / 409
clock buffers, dummy loads         549, 69                      717, 156
routed clock wire                  18,441 um                    17,766 um
leaf wires over a macro            12                           0
worst clock slew at TT             45.7 ps (sign-off)           80.6 ps (own leaf script)
=================================  ===========================  =====================

Power by group of this layout, from our power check's activity on its final
netlist (TT, ideal clocks, no parasitics; ``make survey-power``), in mW::

    SURVEY power workload at TT: clock network 3.911 mW, registers 7.198, combinational 5.706, macros 52.514, total 69.325 (standard cells 16.811)
    SURVEY power virus at TT: clock network 5.955 mW, registers 12.067, combinational 11.320, macros 52.523, total 81.866 (standard cells 29.344)

=====================  ======================  ============
virus, mW at TT        release 1.1 (survey-1)  rev2-route-1
=====================  ======================  ============
clock network          4.861                   5.955
registers              12.035                  12.067
combinational          11.743                  11.320
standard cells         28.641                  29.344
=====================  ======================  ============

The hold buffers saved (1,334 fewer) take 0.42 mW off the combinational
group, but the clock network costs 1.09 mW more: 717 clock buffers and 156
dummy loads against 549 and 69, from leaf clusters of 25 um in place of
40 um, the pads and the clones. This layout draws more virus power than
release 1.1, so it could not be released as it stands. Its standard-cell
area by the flow's report is 10,471.2 um2 against 10,562.1 um2 for release
1.1 by the same report (sign-off's own area figure was not run).

This tree is the one whose macro pins arrive late, so its SS skew is set
by ``u_bank_6`` again (405.6 ps), and its macro-input hold buffers are
nearly twice release 1.1's. The clock slew misses the 60 ps limit on two
nets, both where the sizing loops made a driver weaker to add delay: the
macro buffer of ``u_bank_6`` (80.6 ps) and the west region's driver, whose
net reaches 47.7 um to the region's clock gates (76.1 ps). Every leaf net
is below 33 ps. Delay added by weakening a driver therefore needs a slew
bound, or pads in its place, before the next route.

Run rev2-cts-1 had a sorter flip-flop on a leaf 58 um from its buffer, in
the sparse ungated subtree of the west region (234 sinks over 90 by 130 um),
and macro buffers beside the pins that hung their wire on tree nets, so the
west subtree's flip-flops spread over 50 ps. The trunk's padding stepped
11 ps and rocked between two states. Run rev2-cts-4 fixed the stranded sink
and keeps the region means within 1.7 ps, and its TT and FF skew are below
release 1.0's at the same stage, but at SS every macro pin arrives late,
from 6.3 ps (the weight memory) to 37.8 ps (``u_bank_6``), and that pin
sets the skew::

    SURVEY arrival SS clk: 7947 sinks (19 macro pins), mean 381.5 ps, min 358.3, max 419.3, std 7.4, skew 75.3 ps
    SURVEY arrival TT clk: 7947 sinks (19 macro pins), mean 286.0 ps, min 268.4, max 305.7, std 5.7, skew 47.2 ps
    SURVEY arrival FF clk: 7947 sinks (19 macro pins), mean 231.0 ps, min 216.6, max 248.5, std 5.2, skew 39.6 ps

The flip-flops alone spread less than in release 1.1 (standard deviation
7.4 ps at SS against 9.8 ps on release 1.1's routed database, run
survey-1). The macros are late because adjacent levels of the ungated
subtrees lie 50 to 70 ps apart, more than the macro buffer's sizing can
bridge.

Run rev2-cts-4's survey (tree stage, estimated wire)::

    SURVEY hold buffers 1379 (repair 1379), 100.5 um2: scan input 201 (130 in array), macro input 817 (623), functional 361 (15), unresolved 0; 52 shared between causes
    SURVEY clock buffers 717 (BUFx8_ASAP7_75t_L 389, BUFx12_ASAP7_75t_L 211, BUFx4_ASAP7_75t_L 76, ...), 130.5 um2, 488 in the array box; dummy loads 156, 26.2 um2; clock gates 25
    SURVEY leaf nets 481: widest span 30.8 um (clknet_leaf_0_clknet_ungated_east), farthest reach 19.9 um; span over 25 um 7, reach over 25 um 0; crossing a macro or the keep-out: 6 by pin box, wires not routed

Scan reordering after the tree (``flow/scan_reorder.tcl``) put 7,527 of
7,978 chain links between flip-flops of one leaf, against 4,118 before, and
scan-input hold buffers fell to 201 at this stage. Macro-input buffers rose
to 817, because the macro pins arrive after the flip-flops. Global routing
of run rev2-cts-4 (449 s) found no overflow (30.5% usage), its repair ended
at +5.1 ps setup and +10.0 ps hold, and it added 234 hold buffers.

After the swap stage and the finish, run rev2-route-1's final database
(with its final extraction) reads 53.6 ps at SS, from 336.8 ps
(``lane[12].product_value[3]``) to 390.4 ps (``odd_group_sums[2][9]``).
Why the swap stage moves the skew by 21 ps was not traced.

Routed, with the committed tree
-------------------------------

Run rev2-route-2 took run rev2-cts-7's global-routed database through the
same steps: detailed route with no violation in 1,598 s, swaps 231 s. On
its final database our skew script reads 101.4, 88.8 and 86.1 ps at SS, TT
and FF, over the 80 ps limit, and 104.3 ps at SS before the swaps. The
latest sink at every corner is ``odd_group_sums[2][9]`` in the array (435.4
ps at SS, against a mean near 380 ps after the tree), so routing slowed its
branch by some 35 ps. Its leaf buffer sits at (169.8, 95.9) um, north-east
of the weight memory, and is fed by a tree buffer of the array's ungated
subtree at (146.9, 58.6) um, south-west of it: that internal net crosses the
weight memory (149.0 to 182.2 um by 44.8 to 91.6 um), and the router takes
it round. The leaf rule covers leaf nets only, so internal tree nets need
the same rule, or the array's subtrees need the weight memory as an
obstruction when they are built. The clock slew is 80.6 ps on the macro buffer of ``u_bank_6`` and
74.6 ps on the west region's driver, as in run rev2-route-1. Its virus cell
power by our power check's activity is 29.405 mW (clock network 5.973 mW),
again above release 1.1's 28.641 mW. Hold buffers on
the routed database are 235 on scan inputs, 775 on macro inputs and 659
functional, 17,728 um of clock wire is routed, and no leaf wire crosses a
macro.

Second form: upper levels rebuilt, fuller leaves
-----------------------------------------------

Reading run rev2-route-2's paths at SS with the routed parasitics (stage by
stage from the ``clk`` pin to the latest and the earliest leaf) against a
global route of its tree-stage database (``SKEW_WIRES=global`` in our skew
script, 64.7 ps at SS with the same latest sink as routed): the latest leaf
hangs on ``clknet_2_3_0_clknet_ungated_array``, a net of the builder's that
drives 13 leaf buffers and one sink round the weight memory, 191 um once
routed, whose wire took 50.5 ps routed against 23.3 ps estimated. The
builder had made the array's ungated subtree of three levels only, with 9 to
20 leaf buffers on each net of the middle level. The routed leaf wires lie
mostly on M2 and M3 (9,847 of 11,107 um), since the global router keeps its
clock layers M4 to M7 for nets above the leaves. The skew figure takes the early analysis
for the earliest sink and the late one for the latest, and the two differ by
15 to 20 ps at the sinks on one corner with no derate, from the min and max
slews through the tree.

So the tree stage (``flow/rev2_levels.tcl``, sourced by
``flow/rev2_cts.tcl``) now: builds the leaves with clusters of up to 30 sinks
within 25 um and no dummy loads; takes out every buffer that the builder
put above the leaves and builds those levels again by splitting each
subtree's leaf buffers in halves across the longer side of their box, so no
net above the leaves drives more than four buffers and every leaf of a
subtree sits at one depth; puts a repeater half way along the trunk from the
pin (one BUFx12 over 120 um gave 84 ps of slew); pads region drivers ahead of
their inputs and never weakens them, and keeps macro buffers at BUFx4 or
stronger (the two weakened drivers gave run rev2-route-2's clock slew); and,
once the trunk is built, sizes the leaves' drivers and the leaves, one step
a round, towards the mean arrival of every flip-flop, undoing a leaf step
that takes its sinks' slew above 45 ps at SS and keeping the round with the
narrowest spread.

Scratch runs on release 1.2's placed database (4 threads; clock power is
the clock group of ``report_power`` at TT with the bench-free default
activity, which reads 5.84 mW on run rev2-cts-7's database and 4.69 mW on
release 1.1's final one, against 5.973 and 4.861 mW by the survey's
activity):

===========  =====================================================  ==========  ==========  ==========
run          change                                                 skew SS,    skew SS,    clock
                                                                    placement   global      power
===========  =====================================================  ==========  ==========  ==========
rev2-cts-7   committed first form                                   57.4 ps     64.7 ps     5.84 mW
rev2-try-10  levels rebuilt, clusters of 30, leaves sized to their  64.7 ps     69.6 ps     5.10 mW
             subtree's mean before the pads
rev2-try-11  as rev2-try-10 with clusters of 20                     73.9 ps     81.2 ps     5.80 mW
rev2-try-12  as rev2-try-10, trunk repeater, leaves and their       58.8 ps     88.3 ps     5.29 mW
             drivers sized to the mean of all flip-flops after
             the trunk
rev2-try-13  as rev2-try-12 with up to six buffers a net: the       not run     not run     not run
             flip-flops' late arrivals spread over 60.6 ps after
             the sizing, against 44.7 ps in rev2-try-12
===========  =====================================================  ==========  ==========  ==========

Run rev2-try-12's form went into the flow (run rev2-cts-9, 12 threads, the
same tree: 58.8, 46.1 and 40.2 ps at SS, TT and FF, stage 635 s). Its global
route (run rev2-grt-9, 443 s) left 1,078 hold buffers: 183 on scan inputs,
483 on macro inputs and 412 functional, against release 1.1's 1,871, 521
and 555, so the scan and macro targets are met there and the functional one
(277) is not; 673 clock buffers, no dummy load; flip-flop arrivals at SS
with a standard deviation of 4.5 ps (7.4 ps in run rev2-cts-4, 9.8 ps on
release 1.1's routed database).

The global-route estimate puts run rev2-try-12's binner subtree 55 ps later
than placement does, most of it on the west region's net (36 ps from the
region driver to the binner's clock gate, against 6 ps). The router
followed the placement estimate: run rev2-route-3 (run rev2-cts-9's tree
through ``make rev2``: detailed route 1,919 s, swaps 182 s, finish 385 s)
reads 56.2, 45.7 and 40.8 ps at SS, TT and FF on its final database with its
final extraction, against 101.4, 88.8 and 86.1 ps for run rev2-route-2 and
73.6, 64.0 and 59.5 ps for release 1.1. The earliest sink at SS is in the
frontend (``g_lane[0]``) and the latest in the array (``hidden[7][5]``).

In run rev2-try-12 the subtrees' means still spread over some 40 ps once the
trunk was built (the binner's leaves all late, at BUFx16f, the gather's all
early), since their delays were matched from each stage's input and the
region nets reach the stages at different times, and two stray leaves of
one and two sinks stayed 25 ps early at BUFx2. So after the trunk each
subtree's mean arrival is trimmed towards the mean of every flip-flop (pads
sized or added, the last pad taken out, or a stronger clock gate or balance
buffer where there is no pad), and leaves of four sinks or fewer that are
more than 15 ps early take a BUFx2 ahead of them, before the sizing. Scratch
run rev2-try-15 (rev2-try-14 stopped on a pad removal that destroyed the
subtree's own net): 51.1, 39.4 and 34.7 ps at SS, TT and FF with placement
parasitics, 49.2 ps at SS from a global route, flip-flops' late arrivals
31.6 ps wide after the sizing, clock group 5.11 mW. The trim itself does not
settle: its eight rounds swing the subtree means between 385 and 418 ps,
and the sizing after it does the rest.

Third form routed and signed off once (run rev2-route-4)
--------------------------------------------------------

``make rev2`` of commit ddaadd1's flow (release 1.1's pins, the subtree
trim, the leakage recovery stage): tree 820 s, global route 705 s, detailed
route 2,110 s with no violation, ECO 293 s, leakage recovery 157 s (18,482
combinational SLVT cells to LVT, setup 11.4 ps at SS), finish 384 s. On the
final database with its final extraction our skew script reads 48.5, 42.5
and 43.0 ps at SS, TT and FF, within the plan's 50 ps (release 1.1: 73.6,
64.0, 59.5 ps). The survey: 1,330 hold buffers (214 scan, 692 macro input,
424 functional), 664 clock buffers, no dummy load, 18,269 um of clock wire,
no routed leaf wire over a macro, 11 leaf nets wider than 25 um (widest
28.9 um).

``signoff run signoff/puw_engine_rev2.toml -j 10`` on that build (without
--record): SIGNOFF FAIL, 28 passed; frozen passes (pins kept), goals pass
(power 118.92 mW against 119.179, cell area 10,284 um2 against 10,422.1),
setup +11.4 ps, hold +3.2 ps. Failed: electrical, with 15 data pins in the
binner over the 320 ps slew limit at SS (worst 335.2 ps,
``u_frontend/u_binner/_07630_/B``), which the leakage recovery's slower
LVT drivers cause, since the recovery checks setup and not slew; and record
(the run was made without --record). Open: macro-input hold buffers (692)
over their bound of 521 and functional ones (424) over 277; the slew misses
need the recovery to keep a driver's slew, then the level is run again.

Fourth form: macro aim 15 ps, and a recovery that keeps slew
-------------------------------------------------------------

The build folder was empty at the start of this form's runs, so release 1.2
was built again from its synthesis, beside release 1.0's flow (``make
rev2-grt`` of commit d821199's flow, 12 threads: synthesis 239 s, floorplan
130, placement 457, legalization 240, tree 839, global route 879 s; run
rev2-grt-10). Its global route (survey with ``SURVEY_WIRES=estimate``) left
1,296 hold buffers: 201 on scan inputs, 706 on macro inputs, 389
functional, with 46.1 ps of skew at SS (placement parasitics) and +5.2 ps of
setup at SS after the stage's repair.

Of the 389 functional buffers, 349 serve an endpoint whose worst hold path
at FF starts at an input port (``make survey-hold-starts`` on that database
with placement parasitics, after the survey): 215 on ``ch_data``, 87 on
``nu_data``, 32 on ``reg_wdata``, 11 on ``reg_addr`` and 4 on single
ports; 39 start at flip-flops (21 in the register file, 14 in the network)
and one ends on a scan enable, which func holds. By the endpoint's unit,
238 of the 389 are in the binner and 87 in the intake. On release 1.1's final database with its extraction the
same count gives 361 of its 555 functional buffers on paths from input
ports (165 on ``ch_data``, 131 on ``nu_data``, 32 on ``reg_wdata``), so the
port paths keep about as many as before, while the rest fell from 194 to
40. The port budgets count from the
registers' mean arrival with a minimum input delay of 0, so a register that
takes a port needs the 8 ps of hold uncertainty, its own hold time and the
5% late derate of its clock path from the data path whatever the tree does,
unless it is clocked before the mean. The tree does not yet aim any
register early, so the functional target of 277 is out of reach of this
form.

A scratch run with the macro pins aimed 15 ps before the flip-flops' mean
in place of 5 (run rev2-try-16, same placed database, 12 threads; release
1.1's macro pins came 1.5 to 18.3 ps before its mean) left 1,181 hold
buffers at global route: 215 scan, 504 macro input (bound 521), 462
functional, the rise coming on the macro outputs' paths to flip-flops.
Setup was +4.4 ps at SS and skew 45.5 ps. That aim is in the flow
(commit 121fa4b). The leakage recovery now also keeps slew (commit
2c48b8a): a swapped driver goes back while any pin on its net reads over
280 ps at SS, as do swapped cells on or one stage ahead of a newly slow
net, and the stage stops if a pin is newly over 280 ps or Liberty's slew
violations grow. On a placed database, with the undo loop taken out and a
cap of 60 ps, the stop fired on 174 newly slow pins, as it must.

The fourth form routed and finished in run clean-8 (detailed route 1,849 s
with no violation; the leakage recovery swapped 18,372 cells, sent 7 back
for slew and left 67 pins over 280 ps, all of them over it before the
swaps). On the final database: skew 47.8, 40.7 and 42.9 ps at SS, TT and
FF (our check); 1,181 hold buffers (215 scan, 504 macro input, 462
functional, of which 400 on input-port paths); 679 clock buffers, 18.1 mm
of clock wire; widest leaf 28.9 um, 11 over 25 um, none routed over a
macro. Sign-off: SIGNOFF PASS, 29 passed (``runs/release-1.2.rst``).

Not checked
-----------

The subtrees' level counts are equal only before the delay sizing, which
adds up to three levels to small gated subtrees. The clones' delay match
with the balance buffers was judged at SS only, inside the subtree delay.
The port registers are not aimed early, so whether that would meet the
functional hold-buffer bound inside the 50 ps skew target was not tried.
