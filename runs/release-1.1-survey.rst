Release 1.1 measured before the layout revision
================================================

Release 1.1 was rebuilt from an empty build folder on a new machine (run
rebuild-1: ``make eco1`` at commit 7167918, 15-core AMD EPYC, 12 threads),
and the clock tree, its hold repair and its power were measured on the
ECO's final database (run survey-1: ``make survey`` and ``make survey-power``
with the defaults, which point at that database, its SPEF and its netlist).
The rebuild reproduces run clean-7: our skew script reads 73.6, 64.0 and
59.5 ps at SS, TT and FF, and the virus-to-workload ratio is 1.767, as in
the README. These figures set the revision's own targets below.

Rebuild stage times (s): synthesis 169, floorplan 95, placement 378,
legalization 208, tree 255, global route 396, detailed route 2,859, leaf
split 1,579, ECO swaps 674, finish 328; then the ECO's resynthesis 167,
patch 37, route 1,770, timing 252 and finish 368. The first ECO-swap stage
stopped at once, because the make session that drove it had read the flow
file before the swap stage's input was made a variable, and it was run
again with ``make eco1``. The stages before it were kept by their stamps.

Hold buffers by cause
---------------------

All 2,947 hold buffers are ``BUFx2_ASAP7_75t_R`` (214.8 um2): 2,535 came in
at the tree stage and 412 at global route. Each buffer is followed forward
through buffers and up to four levels of logic to its endpoints, and takes
the cause of its endpoint with the least hold slack at FF. The array box is
that of the cells under ``u_network/mac_array/`` (65.3, 7.6 to 202.0,
121.2 um, 59% of the core)::

    cause         buffers  in array   shared  through logic
    scan input       1871      1347      133            133
    macro input       521       426       95            511
    functional        555       184       24            333
    total            2947      1957

Most macro-input buffers (511 of 521) sit ahead of the select between the
functional and BIST inputs, not at the macro pin.

Clock network
-------------

==========================  ==========================================
clock buffers               549 (452 BUFx8, 85 BUFx12, 12 others), 101.3 um2
dummy loads                 69, 10.5 um2
clock gates                 10
routed clock wire           18,441 um: trunk 346, internal 6,500, leaf 11,596
leaf nets                   439, widest 43.9 um, 23 wider than 25 um
leaf nets over a macro      50 by pin box, 12 by routed wire
==========================  ==========================================

Sink arrival at SS with extracted parasitics (late rising edge, ps)::

    clk      u_frontend       3726    326.4    312.2    370.0    8.0
    clk      u_network        2722    325.1    307.5    357.9   12.9
    clk      u_reg_file       1452    319.4    307.9    333.4    4.0
    clk      u_bist             26    336.4    335.4    337.1    0.4
    clock     sinks macros     mean      min      max    std     skew
    clk        7947     19    324.7    306.4    370.0    9.8     73.6

Every macro clock pin arrives before the flip-flops' mean at SS, from 1.5 ps
(``u_bank_0`` ``wclk``) to 18.3 ps (the weight memory). The means at TT and
FF are 236.8 and 186.8 ps with spreads of 8.9 and 8.6 ps.

Power by group
--------------

At TT with the activity of our power check (the bench's sustained workload
and its virus on the final netlist, no parasitics), in mW:

===============  =============  =========  =============  ======  ================
run              clock network  registers  combinational  macros  standard cells
===============  =============  =========  =============  ======  ================
workload         3.162          7.184      5.864          52.514  16.206
virus            4.861          12.035     11.743         52.523  28.641
===============  =============  =========  =============  ======  ================

Targets of release 1.2
----------------------

The revision keeps every target of the specification and adds these, from
the figures above:

===================================  ======================  ==================
figure                               release 1.1 (survey-1)  release 1.2 target
===================================  ======================  ==================
hold buffers on scan inputs          1,871                   at most 935
hold buffers, functional             555                     at most 277
hold buffers on macro inputs         521                     at most 521
core-domain skew at SS, routed       73.6 ps                 at most 50 ps
clock slew at TT, no leaf split      leaf split needed       within 60 ps
virus power (locked goal)            119.179 mW              no higher
cell area (locked goal)              10,422.1 um2            no higher
===================================  ======================  ==================

Not checked
-----------

The split of a buffer that reaches endpoints of several causes rests on the
endpoint's slack, not on the path through the buffer. Wire crossings count
shapes on any layer, so legal M5 and higher wires over a macro count too.
The power table uses ideal clocks and no parasitics, as our power check
does.
