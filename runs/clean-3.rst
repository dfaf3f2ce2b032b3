The new grid from a clean checkout
==================================

Run clean-3 is ``make signoff`` on a fresh clone of commit 89cc6f0 under
``/work`` (so that the ``lock`` check reads the locked limits), with
``build/`` linked to an empty cache folder and twelve threads for every flow
stage. The grid is the one of run ir-grid-1, variant f4, and the bump file
holds VSS on the bump at (45, 40) um on the new M9 straps (commit 3c1bbfd).
It started at 21:00 on 2026-12-21, beside the end of run grid-2's router.

Flow
----

==============  ========  ==================================================
stage           time      result
==============  ========  ==================================================
synthesis       215 s     79,757 cells
floorplan       106 s     no grid via dropped
placement       380 s
legalization    217 s
clock tree      278 s     37 far sinks moved to a nearer leaf
global route    420 s     0 overflow, 31.54% of the resources (26.26% in
                          clean-1), setup +5.39 ps (+5.35 ps)
detailed route  3,063 s   0 violations after 7 passes, 34.1 GB peak
ECO             179 s     setup -2.8 ps to +12.2 ps, 5 macro clock buffers
final           394 s
==============  ========  ==================================================

The flow took 5,252 s (1 h 28 min) against 7,339 s in clean-1. The router's
passes left 24,419 / 3,148 / 2,282 / 53 / 3 / 3 / 0 violations (clean-1:
23,362 / 3,246 / 2,269 / 63 / 4 / 4 / 0; grid-2: stalled at 92).

Sign-off
--------

::

    PASS  electrical   19 of 19 items passed
    PASS  slack        54 of 54 items passed
    FAIL  clocks       21 of 24 items passed
            fail slew/func/TT: 65.688 ps (at most 60), u_network/mac_array/lane[7].product_value[14]$_DFF_P_/CLK; 4 of 8006 pins over
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row puw_engine:ir: remove the row
    SIGNOFF FAIL puw_engine (not signed off): 26 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ir check itself passed at the worst offset::

    pass drop/VDD: 2.3027 % (at most 2.4), 16.1 mV at u_bank_4/u_macro (37.228, 19.104)
    pass drop/VSS: 1.1927 % (at most 2.4), 8.35 mV at clkload51 (78.759, 9.18)

against VDD 3.02% (21.1 mV at the queue) for the old grid at the same offset
(run clean-2). Its only failure is the pending row, which no longer names a
miss, so the row went (commit ec5256b). ``lock`` passed (2 of 2). Power is
119.2 mW at TT (96.8 mW in the macros), setup +12.2 ps and hold +4.1 ps (FF).

.. image:: clean-3-ir-vdd.png

.. image:: clean-3-ir-vss.png

*Sign-off's VDD (above) and VSS drop at offset (45, 40) um with VSS first,
each scaled to its own worst node (``make check-ir-map``).*

Offset sweep on this database
-----------------------------

``make ir-sweep`` on the routed database of this run, at the per-instance
power of its sign-off and the kit's M8 and M9 resistances, six sessions
(run ir-sweep-2, 17 minutes): 50 coarse cases, then 5 um steps round the three
worst. The coarse worst were (40, 40) with VDD first (VSS 14.59 mV), (40, 0)
with VDD first (VSS 14.56 mV) and (40, 40) with VSS first (VDD 14.53 mV). The
worst of all is the offset that the bump file already holds::

    ir-sweep: worst case 45_40_VSS, VDD 16.47 mV (2.35%) at u_bank_4/u_macro, VSS 9.19 mV (1.31%) at clkbuf_macro_5

followed by (45, 35) with VSS first (15.99 mV) and (45, 45) with VDD first
(15.72 mV). Sign-off reads 2% less than the study there (16.1 mV), since it
feeds each point over a 3 um square.

.. image:: ir-sweep-2-vdd.png

.. image:: ir-sweep-2-vss.png

*Our study's VDD and VSS drop at that case, red at 16.8 mV (2.4%).*

Clocks
------

Our own checks (``build/checks.log``)::

    FIGURE clock_skew_routed_ss_ps 90.8
    FAIL clock_skew_routed_ss: 90.8 ps is above 80 ps
    PASS clock_skew_routed_tt: 75.8 ps is within 80 ps
    PASS clock_skew_routed_ff: 67.3 ps is within 80 ps

The earliest pin at SS is ``u_network/mac_array/lane[7].operand_value[0]``
(290.0 ps), the latest ``u_frontend/u_binner/bank_we[1]`` (380.9 ps).
``make clock-leaves`` lists the leaf nets at TT: one net,
``clknet_leaf_8_u_network/mac_array/lane_clk[0]`` (16 pins over 52.0 x
21.9 um, 44.2 um from its BUFx8 at the farthest), reaches 65.7 ps, and the
next 47.8 ps (``clknet_leaf_8_clk_regs``, 5 pins, which also carries the
latest pin). In the core M7 now holds supply straps with no track between
them, so the clock routes of the array keep to M4 to M6 there, where clean-1
used M7 as well.

The views and the rest of our own checks passed (scan shift, four-state,
power ratio 1.768, SLVT share 27.10%); ``make signoff`` exited with an
error because of the skew check.

The ECO stage's new clock leaf step and its rerun are run clean-4.

Run clean-4: the clock leaf step
================================

Run clean-4 is ``make signoff`` of commit ec5256b in the build of run
clean-3. Only the ECO stage's script and the pending list had changed, so the
flow kept every stage up to the routed database and redid the ECO stage
(207 s), the final stage, the whole sign-off, the views and our own checks.

The ECO stage's new clock leaf step (``flow/eco.tcl``)::

    ECO clock leaf: clkbuf_leaf_8_u_network\/mac_array\/lane_clk\[0\] at 78.3 ps slow-corner slew (u_network/mac_array/lane[7].product_value[14]$_DFF_P_/CLK), now 72.9 ps
    ECO clock leaf: 2 buffers moved to a faster flavour for slew
    ECO clock spread: 84.5 ps, earliest 315.4 ps at u_network/mac_array/lane[7].operand_value[0]$_DFF_P_/CLK, latest 399.9 ps at u_frontend/u_binner/bank_we[1]$_SDFF_PP0_/CLK
    ECO clock spread: 66.8 ps, earliest 321.4 ps at u_weights/u_macro/clk, latest 388.2 ps at u_frontend/u_binner/bank_we[1]$_SDFF_PP0_/CLK
    ECO clock spread: 5 leaf buffers moved
    ECO after clock leaves, slow: setup 4.2 ps (tns 0.0 ps), hold 7.9 ps (tns 0.0 ps)
    ECO after clock leaves, fast: setup 271.8 ps (tns 0.0 ps), hold 4.1 ps (tns 0.0 ps)

(The step's arrivals carry the flow's 5% late derate.)

================================  =============  =============
own skew check, macro pins in     clean-3        clean-4
================================  =============  =============
SS                                90.8 ps FAIL   73.7 ps
TT                                75.8 ps        63.8 ps
FF                                67.3 ps        59.4 ps
insertion delay at SS             380.9 ps       369.7 ps
================================  =============  =============

Sign-off::

    FAIL  clocks       21 of 24 items passed, 475 s
            fail slew/func/TT: 65.59 ps (at most 60), u_network/mac_array/lane[7].product_value[14]$_DFF_P_/CLK; 4 of 8006 pins over
    SIGNOFF FAIL puw_engine (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

The skew closed, and ``ir`` passed as in clean-3 (VDD 2.30%, VSS 1.19%), but
the faster flavour moved the slew at TT by 0.1 ps: the leaf's slew comes from
its 44 um of wire on M4 to M6, not from its buffer. Sign-off reads skew
62.1 ps, setup +4.2 ps and hold +4.1 ps (FF). The views built, and every own
check passed (scan shift, four-state, power ratio 1.768, SLVT share 27.10%,
skew above); ``make signoff`` exited with an error only because of the
sign-off's verdict. The clock slew stands in ``signoff/pending``
(``puw_engine:clocks``) with that cause: the fix needs the far pins moved to
a nearer leaf, or a larger leaf buffer, with an incremental route, which was
not run in this session.

Not run
-------

The model comparison of the views (``make model-compare``) was not repeated
on these views; the integration notes' model tables still come from run
views-2. The largest fanout after routing was not read.
