ECO stage without the global router, on the release layout
============================================================

The ECO stage of commit 05ca806 finished on the routed release database
(run release-1), but a whole sign-off run on its result found 16 open
nets, 13 wires missing from the GDS and thousands of routing and DRC
violations that the database without the ECO did not have. This run
traced the cause, changed the stage (commit 5a0a42e) and ran it again on
a copy of the same routed database (``5_3_fillcell.odb`` of the release
run, synthesis from before the array fix), in a folder of its own, on
four threads.

Diagnosis
---------

The stage with the global router taken out, and with its own Vt swaps
in place of ``repair_timing``, still lost the same 13 wires::

    fail gds/wires: 13 wires, vias or pins of the database are missing from the GDS:
      on M2 at 46.734 3.357 um, on M2 at 132.816 10.755 um, on M2 at 118.554 11.997 um, ...

The five places named lie on scan flip-flops (``SDFHx1_ASAP7_75t_L``)
that no swap had touched. A script that lists each net's wire (length in
database units, bytes and shapes) was run on the router's database and on
the one the stage wrote. 80,755 of 80,813 nets differed, and 53,829 of
them had a shorter wire::

    net          router's database          after the stage
    _00_         51857  294 bytes  141      51843  123 bytes  27
    b1\[100\]    167     37 bytes   14      162     17 bytes   2

The stage's session ran ``extract_parasitics`` on the database it then
wrote. Extraction orders and merges the wires of nearly every net in
memory, and a database written after it has lost short pieces that the
router laid: the 13 wires of the LVS message among them. The global
router's incremental mode, opened in commit 05ca806 against the crash of
run release-1, took the wires off the nets that it marked dirty on top of
that (16 open nets). ``repair_timing`` is what registered the global
router's callback that crashed in release-1.

Fix
---

- ``flow/eco_extract.tcl`` extracts the routed database in a session of
  its own and writes only ``5_4_eco.spef``.
- ``flow/eco.tcl`` reads the router's database afresh with that SPEF at
  each corner, and makes every change by ``swapMaster`` between the Vt
  flavours of one cell, whose layout and pins are the same. Setup takes
  the worst path at the slow corner and moves its slowest stage with a
  faster flavour, one cell at a time, to a margin of 3 ps. Slew moves the
  driver of each load pin over 300 ps to its faster flavour. Hold moves a
  cell with a hold miss and 60 ps of setup slack to a slower flavour. No
  global route and no ``repair_timing`` is run.

Result
------

The stage's own lines::

    ECO before, slow: setup -39.0 ps (tns -172.6 ps), hold -0.0 ps (tns -0.0 ps)
    ECO setup: 14 cells moved to a faster flavour
    ECO after setup swaps, slow: setup 3.9 ps (tns 0.0 ps), hold -0.0 ps (tns -0.0 ps)
    ECO slew: 5 drivers moved to a faster flavour
    ECO slew: 134 pins over 300.0 ps, 100 over Liberty's 320 ps
    ECO after, fast: setup 277.8 ps (tns 0.0 ps), hold 3.8 ps (tns 0.0 ps)
    ECO Vt: 21545 SLVT of 79852 cells (26.98%)

The wire listing of the database the stage wrote equals the router's on
every net. The finishing stage (13 minutes) and the hand-off views (all
six sessions, 14 minutes) ran on it. Then::

    signoff run signoff/puw_engine.toml --only routing,lvs,drc,slack,electrical,clocks,parasitics -j 5 -D results=...

==========  ===========================================================
check       result on the release layout after the new ECO
==========  ===========================================================
routing     pass (only its stale pending row failed)
lvs         pass: no wire missing from the GDS (was 13), no open net
parasitics  pass
slack       pass in every mode at every corner (54 items)
electrical  open: slew over 0.32 ns on 20 pins at SS, 60 at TT and 100
            at FF (worst 0.384 ns at FF), and 7 scan ports unbuffered
clocks      open: 3 of 8,010 clock pins over 60 ps at TT (97.5 ps)
drc         pass, deck on 59 of 294 windows (only its stale pending
            row failed)
==========  ===========================================================

Every pin over the slew limit that sign-off names hangs on one net,
``u_network/mac_array/net8402``: a ``BUFx24_ASAP7_75t_SL`` that placement
repair inserted, with 125 loads over 25 x 17 um. Its driver is already the
fastest flavour, so no swap helps. Neither Liberty nor the SDC limits
fanout, so repair before routing left it at 125; a fanout limit in the
flow's constraints is the fix, and it needs a new placement.

The three clock pins over 60 ps hang on one leaf net of the gated clock
``lane_clk[1]``: ``clkbuf_leaf_8`` (``BUFx8_ASAP7_75t_L``, 12 loads) stands
at x = 183 um and its farthest sink at x = 127 um. That is a clock tree
matter, for the tree stage.
