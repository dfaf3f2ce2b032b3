The grid of run ir-grid-1 through the flow
==========================================

Run grid-2 is ``make signoff`` on a fresh clone of commit 3c1bbfd (the grid
of commit 06d3715 and its bump file), with an empty build folder and twelve
threads for every flow stage. It was stopped in detailed routing.

Grid against run clean-1: core M6 0.544 um straps (was 0.16), core M7 0.544 um
straps at 0.096 um spacing and 1.35 um pitch (was 0.544 um spacing, 5.4 um
pitch), M9 2 um straps at 6 um pitch (was 3 um at 8 um), macro M5 0.216 um at
0.675 um pitch (was 0.12 um at 1.35 um), macro M6 0.544 um (was 0.288 um),
macro M7 at 0.096 um spacing and 1.8 um pitch (was 0.544 um and 2.7 um).

Up to global route
------------------

=================  =========  ===========================================
stage              time       result
=================  =========  ===========================================
synthesis          299 s
floorplan          171 s      one M5 to M6 via left out (PDN-0110), none
                              dropped (PDN-0195)
placement          498 s
legalization       308 s
clock tree         406 s
global route       580 s      0 overflow, 33.15% of the resources used
                              (26.26% in clean-1), setup +5.08 ps (+5.35)
=================  =========  ===========================================

Detailed route
--------------

Violations after each pass (clean-1: 23,362, 3,246, 2,269, 63, 4, 4, 0)::

    26617 3891 3097 481 407 385 350 344 323 295 242 180 159 153 93 92 92

The router peaked at 36.1 GB. After the fifteenth pass every one of the 92
violations lay inside a macro's outline (map below, pass 15; the green square
is the keep-out): 69 of them M6 spacing between a signal and a supply strap,
21 shorts of signals run on M4 straight through a bank (``u_bank_3/u_macro``
with ``u_frontend/g_lane[1].u_lane`` nets, for example), and two more.

.. image:: grid-2-violations-15.png

Cause: a bank row is 33.6 um tall and has no horizontal gap, and M4 is the
macros' own layer, so a signal that crosses a bank row from east to west has
only M6. The macro grid's M6 straps of 0.544 um at 1.35 um pitch leave 0.166
um between pairs, less than a signal track with its 0.072 um spacing to wide
metal on each side, so M6 has no track over the banks. Global routing counted
capacity there that the detailed router could not use.

Fix (commit 89cc6f0): macro M6 back to 0.288 um straps at 1.35 um pitch, as
in clean-1, which leaves eight tracks in every 1.35 um. Our IR study reads
16.45 mV (2.35%) for that grid at the worst offset, against 16.03 mV with the
wider straps, on a copy of the routed database of run clean-2 (run
ir-grid-1). The run was stopped once the run of that commit reached detailed
routing, and nothing after detailed routing ran here.
