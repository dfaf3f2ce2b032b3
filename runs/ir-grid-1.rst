Where the drop lies, and a grid for the worst bump offset
=========================================================

Run ir-grid-1 studies the VDD drop at the worst bump offset of run
ir-offset-1 (VSS on the bump at (45, 40) um) on copies of the routed database
of run clean-2 (the grid of commit cc81929), at the per-instance virus power
of run clean-1 (119.0 mW), one case at a time with our own IR study on one
thread (155 to 182 s a case).

Resistances
-----------

The study used to read 19.63 mV where sign-off read 21.1 mV. The cause is
M8 and M9: the flow sets them from the extraction rules (0.336 and
0.356 ohm per square, ``flow/parasitics.tcl``), while sign-off's ir check
gives every layer the kit's value (0.401 ohm per square on M7 to M9, listed in
its script). The solver reads the estimator's layer values (``set_layer_rc``),
not the database's, so ``scripts/ir_study.tcl`` now takes ``IR_LAYER_OHMS``
and sets both. With ``IR_LAYER_OHMS="M8 0.401 M9 0.401"`` the study reads
21.68 mV on the unchanged database, 2.7% above sign-off's 21.1 mV (sign-off
feeds each point over a 3 um square, the study over a 1 um one). The sweep of
``make ir-sweep`` now uses those values.

Sensitivity
-----------

Each case divides the sheet (or cut) resistance of some layers by ten, on the
unchanged grid and at the same offset. Worst VDD node, mV:

=====================================  =======  ===================
case                                   VDD mV   worst node
=====================================  =======  ===================
kit resistances (reference)            21.68    u_queue/u_macro
M9 / 10                                10.86    u_queue/u_macro
M8 / 10                                 8.29    u_queue/u_macro
M7 / 10                                16.45    u_queue/u_macro
M5 and M6 / 10                         16.04    u_queue/u_macro
M4 / 10 (the macros' own stripes)      20.19    u_bank_4/u_macro
M1 and M2 / 10                         20.27    u_bank_4/u_macro
V2 to V8 / 10                          17.92    u_bank_4/u_macro
feed points every 2 um, not 4          21.51    u_queue/u_macro
=====================================  =======  ===================

So most of the drop lies in M8 and M9, between the bumps and a corner 50 um
or more from the nearest VDD bump. Both layers are at their widest: the
technology LEF allows 2 um on M8, and any strap with edges over 1 um long
needs 1 um of spacing on both (M8.S.8, M9.S.8 of the kit's design rules).

Finding: M9 straps were 3 um wide. The design rules state a maximum M9 width
of 2 um (M9.W.5), but the check as coded (shrinking the layer by 1 um twice)
flags only shapes wider than 4 um, so sign-off's drc passed them in runs
clean-1 and clean-2. The grid below keeps M9 at 2 um.

Grid variants
-------------

Each variant rebuilds the grid on a copy of the routed database
(``pdngen`` after removing the supply wires and pins; new feed points from
``scripts/bump_sources.py`` where M9 changed) and solves the same case. Core
straps in um (width / spacing / pitch), macro grids as noted:

=====  ========================================================  =======  ===============
name   change against the grid of commit cc81929                  VDD mV   worst node
=====  ========================================================  =======  ===============
x1     core M7 0.544 / 0.544 / 2.7                                20.38    u_queue/u_macro
x2     core M7 0.544 / 0.096 / 1.8                                19.66    u_queue/u_macro
x3     core M7 0.544 / 0.096 / 1.35                               18.43    u_queue/u_macro
x6     x2, macro M5 0.216 / 0.675 pitch, macro M7 as the core     17.07    u_bank_4/u_macro
x4     x6, macro M6 0.544 / 1.35 pitch                            16.75    u_bank_4/u_macro
x5     x4, core M6 0.288                                          16.36    u_bank_4/u_macro
x7     x4, core M7 at 1.35 pitch                                  15.48    u_bank_4/u_macro
x8     x4, macro M7 at 1.35 pitch                                 16.79    u_bank_4/u_macro
x9     x7, core M6 0.288, macro M7 at 1.35 pitch                  15.21    u_bank_4/u_macro
x10    x7, macro M6 starting 0.6 um into the halo                 15.49    u_bank_4/u_macro
x12    x7, M9 2 / 1 / 6 (the rule's width)                        17.20    u_bank_4/u_macro
x14    x12 and x10, core M6 0.288                                 16.75    u_bank_4/u_macro
x17    x12 and x10, core M5 0.216 at 2.7 pitch                    17.05    u_queue/u_macro
x13    x12 and x10, core M6 0.544                                 16.03    u_bank_4/u_macro
f1     x13, macro M5 at 1.35 pitch, macro M6 at 2.7 pitch         17.51    u_queue/u_macro
f2     x13, macro M5 at 1.35 pitch, macro M6 0.288 / 1.35         17.00    u_queue/u_macro
f3     x13, macro M5 0.12 / 1.35, macro M6 at 2.7 pitch           18.87    u_queue/u_macro
f5     x13, macro M6 at 2.7 pitch                                 16.85    u_bank_4/u_macro
f4     x13, macro M6 0.288 / 1.35 from 0.3 um (as before)         16.45    u_bank_4/u_macro
=====  ========================================================  =======  ===============

The old macro grid's M6 straps start 0.3 um into the halo. With 0.544 um
straps there, ``pdngen`` drops 96 M5 to M6 via arrays along the north edge of
the upper bank row (PDN-0195, as in run grid-1); from 0.6 um it drops none
(x10) at the same drop. The core's M5 stays as it was: its straps carry the
via stacks from the M2 rails, and denser core M5 took 24% of M3's and 29% of
M5's capacity in run grid-1.

Variant x13 went into ``flow/pdn.tcl`` (commit 06d3715): 16.03 mV (2.29%)
by the study against 21.68 mV (3.10%), at the offset that was worst for the
old grid. Its macro M6 left no track over the bank rows, and the router
stalled there (run grid-2), so variants f1 to f5 relax the macro grid; f4
(16.45 mV, 2.35%) replaced it (commit 89cc6f0). In the core, M7 then leaves no signal track between its straps
(global route filled M7 to 2% in run whole-1) and M6 keeps about half its
tracks (filled to 12%); over the macros M7 keeps a 0.6 um gap for signals in
every 1.8 um.

Offsets on the grid of x13
--------------------------

``make ir-sweep`` on the copy with grid x13 (at the power of run clean-1,
three sessions) found its coarse worst at (40, 0) um with VDD first: VSS
14.44 mV (2.06%) at ``clkbuf_macro_1`` by the north bank row. The finer steps
round that case stayed below it (14.95 mV at (40, 45) with VSS first), but
the offset that was worst for the old grid reads more: VDD 16.03 mV at
(45, 40) with VSS first. Single cases near it, VSS first: (46, 40) 15.63,
(47, 40) 15.63, (47.5, 40) 15.59, (45, 35) 15.53 and (47, 35) 15.07 mV. An
edge bump feeds only once its landing covers 0.5 um of a strap of its rail,
so the drop jumps between neighbouring offsets and the coarse worst need not
lie next to the worst case. The sweep now refines round the three worst
coarse cases (``IR_SWEEP_REFINE``); a test with coarse steps at 40 um only
and two refined cases found (45, 40) with VSS first, 16.03 mV.

Not run here: placement and routing with the new grid, the offset sweep on
such a routed database, and sign-off's ir check on it. Those follow in the
runs that build it.
